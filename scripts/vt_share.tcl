# SLVT share of cells

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 28.0

# Count cells by threshold flavour
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt [dict get $flavours SL]
write_summary [dict create cells $cells slvt_cells $slvt]
puts [format "check: %d cells, RVT %d, LVT %d, SLVT %d" $cells [dict get $flavours R] [dict get $flavours L] $slvt]

set share [expr {100.0 * $slvt / max($cells, 1)}]
figure slvt_cell_pct_$level [format %.2f $share]
judge "slvt $level" [expr {$cells > 0 && $share <= $limit_pct}] [format "%.2f%% of %d cells (at most %.0f%%)" $share $cells $limit_pct]

# Add the partitions once for every copy placed
if {[info exists ::env(PARTITION_SUMMARY)]} {
  set partition [read_summary $::env(PARTITION_SUMMARY)]
  set copies [partition_count]
  set all_cells [expr {$cells + $copies * [dict get $partition cells]}]
  set all_slvt [expr {$slvt + $copies * [dict get $partition slvt_cells]}]
  set share [expr {100.0 * $all_slvt / $all_cells}]
  puts "check: $copies partitions of [dict get $partition cells] cells added"
  figure slvt_cell_pct [format %.2f $share]
  judge "slvt design" [expr {$copies > 0 && $share <= $limit_pct}] \
    [format "%.2f%% of %d cells (at most %.0f%%)" $share $all_cells $limit_pct]
}

finish
