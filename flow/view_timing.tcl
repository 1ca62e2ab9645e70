# Top timing through the partition views

source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)

# Read one corner, with the partition's view of that corner in place of
# its netlist
define_corners $corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty -corner $corner $lib
}
read_verilog $results/final.v
link_design $design
read_spef $results/final.spef
set partitions [lsort [lmap inst [get_cells -filter "ref_name == mce_bank" *] {get_full_name $inst}]]
puts "views: $design $mode $corner with [llength $partitions] partition views $partitions"

set ::clock_tree_built 1
puts "views: reading $sdc_file"
read_sdc $sdc_file
puts "views: read $sdc_file"
set_propagated_clock [all_clocks]

# Report the worst setup and hold, and the paths behind them
foreach side {max min} {
  set worst [worst_slack -$side]
  set worst [expr {abs($worst) > 1e9 ? "none" : [format %.2f $worst]}]
  puts [format "views: %-7s %s %-5s worst %s ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -digits 1 -format end
  report_checks -path_delay $side -digits 1 -fields {slew capacitance}
}
