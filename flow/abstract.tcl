# Abstract views

set stage_in final.odb
source [file join [file dirname [info script]] open.tcl]

# Time the routed layout with its own parasitics
set ::clock_tree_built 1
read_spef $results/final.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Close every layer that the block uses, so that the level above routes
# over it on its free layers alone and joins its supply at the top pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view $results/$view.lib
report_clock_latency -digits 1
