# Power grid stage

set stage_in 1_floorplan.odb
source [file join [file dirname [info script]] open.tcl]

source $flow_dir/${design}_grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $results/2_grid.odb
