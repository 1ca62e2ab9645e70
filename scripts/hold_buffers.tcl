# Hold buffer share of cell area

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 8.0

# Hold repair names each buffer it adds holdN, in the functional pass and
# in the shift-mode pass alike, so the name finds them after any later
# resizing. A partition's own buffers are counted in its own database.
set area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  set size [cell_area $inst]
  set area [expr {$area + $size}]
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $size}]
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
write_summary [dict create cell_area $area hold_area $hold_area hold_buffers $hold_count]
puts [format "check: %d hold buffers, %.2f of %.2f um2" $hold_count $hold_area $area]
dict for {cell count} $hold_cells {
  puts "check:   $cell $count"
}

set share [expr {100.0 * $hold_area / max($area, 1e-9)}]
figure hold_buffer_area_pct_$level [format %.2f $share]
judge "hold $level" [expr {$area > 0 && $share < $limit_pct}] [format "%.2f%% of cell area (under %.0f%%)" $share $limit_pct]

# Add the partitions once for every copy placed
if {[info exists ::env(PARTITION_SUMMARY)]} {
  set partition [read_summary $::env(PARTITION_SUMMARY)]
  set copies [partition_count]
  set all_area [expr {$area + $copies * [dict get $partition cell_area]}]
  set all_hold [expr {$hold_area + $copies * [dict get $partition hold_area]}]
  set share [expr {100.0 * $all_hold / $all_area}]
  puts [format "check: %d partitions of %.2f um2 added, %d hold buffers each" $copies \
    [dict get $partition cell_area] [dict get $partition hold_buffers]]
  figure hold_buffer_area_pct [format %.2f $share]
  judge "hold design" [expr {$copies > 0 && $share < $limit_pct}] \
    [format "%.2f%% of %.2f um2 (under %.0f%%)" $share $all_area $limit_pct]
}

finish
