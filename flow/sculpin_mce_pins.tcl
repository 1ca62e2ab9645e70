# Top pins

# Take every pin from a routed layout where the grade gives one
if {[info exists ::env(PIN_SOURCE)]} {
  source $flow_dir/pins_from_def.tcl
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc bus_width {name} {
  llength [get_ports -quiet "$name\\\[*\\\]"]
}

# Lay the lane pins in the traffic manager's frozen order: field by
# field, bit by bit, lanes 0 to 3 interleaved, then the holds
set lane_pins {}
foreach field {valid ptr port cell last mirror session} {
  set width [expr {[bus_width lane_$field] / 4}]
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set lane 0} {$lane < 4} {incr lane} {
      lappend lane_pins "lane_$field\[[expr {$lane * $width + $bit}]\]"
    }
  }
}
lappend lane_pins lane_hold enq_hold

# Six M5 tracks apart, centred on the north edge
set track_offset 0.012
set track_pitch 0.048
set lane_pitch [expr {6 * $track_pitch}]
set lane_span [expr {([llength $lane_pins] - 1) * $lane_pitch}]
set x [expr {$die_width / 2 - $lane_span / 2}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
set lane_west [expr {$x - 1.0}]
foreach pin $lane_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $lane_pitch}]
}
set lane_east [expr {$x - $lane_pitch + 1.0}]
puts [format "pins: %d lane pins from %.3f to %.3f um" [llength $lane_pins] $lane_west $lane_east]

# Put the descriptor pins over the descriptor macros at the east end
set desc_west [expr {$die_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set desc_west [expr {min($desc_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region top:$desc_west-[expr {$die_width - 2.0}]

# Put each bank's enqueue, slot, copy and return pins over its partition,
# clear of the lane and descriptor pins
set bank_fields {enq_valid enq_ptr enq_refs slot_valid copy_valid copy_ptr copy_num copy_cell ret_valid ret_ptr}
for {set n 0} {$n < 4} {incr n} {
  set box [[$block findInst u_bank$n] getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {$east > $lane_west && $west < $lane_east} {
    if {$lane_west - $west > $east - $lane_east} {
      set east $lane_west
    } else {
      set west $lane_east
    }
  }
  set east [expr {min($east, $desc_west - 1.0)}]
  set pins {}
  foreach field $bank_fields {
    set width [expr {[bus_width $field] / 4}]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins "$field\[[expr {$n * $width + $bit}]\]"
    }
  }
  set_io_pin_constraint -pin_names [get_ports $pins] -region top:$west-$east
  puts [format "pins: bank %d from %.3f to %.3f um" $n $west $east]
}

# Put the register port, test access port and resets west, and scan and
# test east, on the band's part of each edge, clear of the partitions
set band_bottom [expr {[[[$block findInst u_bank0] getBBox] yMax] / double($dbu) + 1.0}]
set band_top [expr {$die_height - 1.0}]
set_io_pin_constraint -pin_names [get_ports {reg_* tck tms tdi tdo trst_n rst_n}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region right:$band_bottom-$band_top

# Keep the east pins off the descriptor macro that stands against that edge,
# since its M1 to M4 blockage closes their way in
set exclude {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$box xMax] / double($dbu) > $die_width - 5.0} {
    lappend exclude -exclude [format "right:%.3f-%.3f" [expr {[$box yMin] / double($dbu) - 0.5}] \
      [expr {[$box yMax] / double($dbu) + 0.5}]]
  }
}

# Bring the clock in at the middle of the south edge
set x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer M5 -location [list $x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclude
