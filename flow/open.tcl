# Load a saved stage

source [file join [file dirname [info script]] kit.tcl]

# A stage that sets stage_corners times them side by side
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach stage_corner $stage_corners {
    foreach lib [corner_liberty $stage_corner] {
      read_liberty -corner $stage_corner $lib
    }
  }
} else {
  foreach lib $liberty_files {
    read_liberty $lib
  }
}
read_db $results/$stage_in
read_constraints $sdc_file
source $platform/setRC.tcl

# Keep repair off the kit's weak and odd cells, and off new scan flops
# other than the rising-edge twins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*}

source $flow_dir/routing_layers.tcl

# The kit gives M8 and M9 no resistance: take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
