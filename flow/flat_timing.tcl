# Flat timing across the levels

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_table.tcl]
set mode $::env(MODE)

# Read one corner, the routed netlists and their own parasitics. The
# partitions are timed through their netlists, not their views.
foreach lib $liberty_files {
  if {![string match */mce_bank_*.lib $lib]} {
    read_liberty $lib
  }
}
if {$design eq "sculpin_mce"} {
  read_verilog [file dirname $results]/mce_bank/final.v
}
read_verilog $results/final.v
link_design $design

read_spef $results/final.spef
set partitions [lsort [lmap inst [get_cells -filter "ref_name == mce_bank" *] {get_full_name $inst}]]
foreach partition $partitions {
  read_spef -path $partition [file dirname $results]/mce_bank/final.spef
}
puts "flat: $design $mode $corner with [llength $partitions] partitions $partitions"

# Read the constraints with each port budget's reference already resolved on
# the level with its partition views, as the sign-off command resolves it.
# The markers bound the reading's messages, which make searches for objects
# that the design lacks.
puts "flat: reading $sdc_file"
read_sdc $sdc_file
puts "flat: read $sdc_file with [llength [all_clocks]] clocks"
if {![llength [all_clocks]]} {
  error "flat: $sdc_file defines no clock"
}

# Keep the doubled derate that the partition's own constraints give its
# register files, which ship a typical view only
if {$design eq "sculpin_mce"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Report the worst setup and hold, and the paths behind them
foreach side {max min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e9} {
    set worst none
  } else {
    set worst [format %.2f $worst]
  }
  puts [format "flat: %-7s %s %-5s worst %s ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -digits 1 -format end
  report_checks -path_delay $side -digits 1
}

# Write the worst slack through each port
set count [write_port_table $::env(PORTS)]
puts "flat: $count ports written to $::env(PORTS)"
