# Global placement stage

set stage_in 3_scan.odb
source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/4_gplace.odb
