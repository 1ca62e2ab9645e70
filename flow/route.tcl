# Detailed route stage

set stage_in 8_groute.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

set_propagated_clock [all_clocks]

set top_layer [expr {$design eq "mce_bank" ? "M5" : "M7"}]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/route_drc.rpt \
  -verbose 1

puts "route: [route_markers $results/route_drc.rpt] violations after detailed route"

# ASAP7 carries no antenna rules, so this should find nothing
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every gap in the rows, which the DRC deck asks for
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $results/9_route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_route.spef
read_spef $results/9_route.spef

# Time it with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_stage route
