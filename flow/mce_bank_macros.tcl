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

# Place two facing pairs along the south edge. The left file of each pair
# is mirrored (FN) so that both files of a pair have their pins on the
# logic between them; the middle two stand back to back.
set columns [list \
  $core_left MY \
  [expr {$middle - $macro_width}] R0 \
  $middle MY \
  [expr {$core_right - $macro_width}] R0]
foreach name $subbanks {x orient} $columns {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orient -exact
}

# Put the copy queue in the north-east corner, pins facing west
place_macro -macro_name [lindex $copy_queue 0] \
  -location [list [expr {$core_right - $macro_width}] [expr {$core_top - $macro_height}]] \
  -orientation R0 -exact

foreach name [concat $subbanks $copy_queue] {
  [$block findInst $name] setPlacementStatus FIRM
}
