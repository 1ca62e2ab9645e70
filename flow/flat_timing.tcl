# Flat timing across the levels

source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)

# Read both corners, the routed netlists and their own parasitics. The
# partitions are timed through their netlists, not their views.
set corners {SS FF}
define_corners {*}$corners
foreach flat_corner $corners {
  foreach lib [corner_liberty $flat_corner] {
    if {![string match */mce_bank_*.lib $lib]} {
      read_liberty -corner $flat_corner $lib
    }
  }
}
set partitions {}
if {$design eq "sculpin_mce"} {
  read_verilog [file dirname $results]/mce_bank/final.v
}
read_verilog $results/final.v
link_design $design

read_spef $results/final.spef
if {$design eq "sculpin_mce"} {
  foreach inst [get_cells -filter "ref_name == mce_bank" *] {
    lappend partitions [get_full_name $inst]
    read_spef -path [get_full_name $inst] [file dirname $results]/mce_bank/final.spef
  }
}
puts "flat: $design $mode with [llength $partitions] partitions [lsort $partitions]"

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Keep the doubled derate that the partition's own constraints give its
# register files, which ship a typical view only
if {$design eq "sculpin_mce"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Report each corner's worst setup and hold, and the paths behind them
foreach flat_corner $corners {
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $flat_corner -format slack_only}
    set slacks [regexp -all -inline -- {-?\d+\.\d+} $text]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts [format "flat: %-7s %s %-5s worst %s ps" $mode $flat_corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }
}
report_checks -path_delay max -scenes SS -group_path_count 3 -digits 1 -format end
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 -format end
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1
