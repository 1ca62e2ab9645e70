# Partition register files

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the sub-bank and copy queue register files
set subbanks {}
set copy_queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[string match -nocase *copyq* [$inst getName]]} {
    lappend copy_queue [$inst getName]
  } else {
    lappend subbanks [$inst getName]
  }
}
set subbanks [lsort -dictionary $subbanks]
if {[llength $subbanks] != 4 || [llength $copy_queue] != 1} {
  error "expected four sub-bank register files and one copy queue, found [llength $subbanks] and [llength $copy_queue]"
}

set master [[$block findInst [lindex $subbanks 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set middle [expr {round(($core_left + $core_right) / 2 / 0.054) * 0.054}]

# Keep every register file on the 0.048 um grid of the M4 tracks. Its
# pins lie on that grid, and off it the router finds no way into them.
set track 0.048
set bottom [expr {ceil($core_bottom / $track - 1e-6) * $track}]
set top [expr {floor(($core_top - $macro_height) / $track + 1e-6) * $track}]

# Place two facing pairs along the south edge. The left file of each pair
# is mirrored (FN) so that both files of a pair have their pins on the
# logic between them; the middle two stand back to back.
set columns [list \
  $core_left MY \
  [expr {$middle - $macro_width}] R0 \
  $middle MY \
  [expr {$core_right - $macro_width}] R0]
foreach name $subbanks {x orient} $columns {
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orient -exact
}

# Put the copy queue in the north-east corner, pins facing west
place_macro -macro_name [lindex $copy_queue 0] \
  -location [list [expr {$core_right - $macro_width}] $top] \
  -orientation R0 -exact

# Close M4 over the strip between each file's pins and its own
# obstruction, and M5 over the pins. The file's supply stripes start in that
# strip, and the router used it, and vias dropped onto the pins, to join
# pins of one net along the edge, which left shorts and spacing faults
# against the stripes. Each pin is now reached along its own M4 track.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach name [concat $subbanks $copy_queue] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set inward -1
  } else {
    set edge [$box xMin]
    set inward 1
  }
  set strip [lsort -integer [list [expr {$edge + $inward * round(0.024 * $dbu)}] [expr {$edge + $inward * round(0.1 * $dbu)}]]]
  odb::dbObstruction_create $block $m4 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
  set strip [lsort -integer [list [expr {$edge - $inward * round(0.036 * $dbu)}] [expr {$edge + $inward * round(0.1 * $dbu)}]]]
  odb::dbObstruction_create $block $m5 [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]
}
