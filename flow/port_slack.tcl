# Worst slack at every port

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] port_table.tcl]
set mode $::env(MODE)
set out_file $::env(OUT)

# Load the routed netlist at one corner, as sign-off times it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $results/final.v
link_design $design
read_spef $results/final.spef

# Read the constraints under test. The reading's messages stay in the log,
# where the comparison looks for objects that the design lacks.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "ports: $design $mode $corner from $sdc_file"

# Write the worst setup and hold slack through each port
set count [write_port_table $out_file]
puts "ports: $count ports written to $out_file"
