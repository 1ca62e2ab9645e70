# Partition abstract

set stage_in 6_place.odb
source [file join [file dirname [info script]] open.tcl]

# Close every layer that the partition uses, so that the top routes over
# it on M7 only, and joins its supply at the M6 pins
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/mce_bank.lef
}
set view mce_bank_[string tolower $corner]
write_timing_model -library_name $view $results/$view.lib
