# Floorplan stage

source [file join [file dirname [info script]] kit.tcl]

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints $sdc_file
source $platform/setRC.tcl

# Outline, macros, rows, pins
source $flow_dir/${design}_outline.tcl
source $platform/openRoad/make_tracks.tcl
source $flow_dir/${design}_macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/${design}_pins.tcl

report_design_area
write_db $results/1_floorplan.odb
