# Band utilization of the top

source [file join [file dirname [info script]] check_common.tcl]

set dbu [$block getDbUnitsPerMicron]

# Take the band as the core above the partition row, channels left out
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set top [[$inst getBBox] yMax]
    set row_top [expr {$row_top eq "" ? $top : max($row_top, $top)}]
  }
}
if {$row_top eq ""} {
  error "check: $level holds no partition, so it has no band"
}
set core [$block getCoreArea]
set band_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set band_depth [expr {([$core yMax] - $row_top) / double($dbu)}]
set band_area [expr {$band_width * $band_depth}]
puts [format "check: band %.3f x %.3f um above the partition row" $band_width $band_depth]

# Sum the logic cells, the taps and the memories whose centre lies in the band
set areas {cells 0.0 taps 0.0 macros 0.0}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[logic_cell $inst]} {
    set kind cells
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $row_top} {
    incr outside
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [cell_area $inst]}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "check: %.0f um2 of logic cells, %.0f um2 of taps, %.0f um2 of memories in %.0f um2, %d cells below the band" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $band_area $outside]
figure band_utilization_pct [format %.1f [expr {100.0 * $used / $band_area}]]
figure band_area_um2 [format %.0f $band_area]
judge "band $level" [expr {$band_area > 0 && $used > 0}] [format "%.1f%% of the band used" [expr {100.0 * $used / $band_area}]]
finish
