# Global route stage

set stage_in 7_cts.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

set_propagated_clock [all_clocks]

# Route, and stop on overflow
global_route -congestion_report_file $results/congestion.rpt -verbose

# Time it with port budgets from the registers' mean arrival
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_stage global_route_first

# Repair timing on routed wires, then route what moved. Design repair is
# left out here, because at the top it put 5,000 buffers on nets over the
# partitions to sharpen edges against crosstalk, which no limit asks for.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage global_route
write_db $results/8_groute.odb
