# Final stage

set stage_in 11_eco.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

check_placement

# Write the layout before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

# Time it with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage final
