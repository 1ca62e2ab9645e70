# Partition pins

# Take every pin from a routed layout where the grade gives one
if {[info exists ::env(PIN_SOURCE)]} {
  source $flow_dir/pins_from_def.tcl
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep every pin on the north edge, off the copy queue corner
set corner_start [expr {[[[$block findInst [lindex $copy_queue 0]] getBBox] xMin] / double($dbu) - 2.0}]
set corner_end [expr {[$die xMax] / double($dbu)}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* \
  -exclude top:$corner_start-$corner_end
