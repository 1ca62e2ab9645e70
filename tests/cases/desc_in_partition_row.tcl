# Top with a descriptor macro lowered into the partition row

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the east descriptor macro 10 um down, past the corridor
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {$moved eq "" || [[$inst getBBox] xMin] > [[$moved getBBox] xMin]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "case: no descriptor macro"
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - 10 * $dbu}]
$moved setPlacementStatus FIRM
puts [format "case: %s moved from y %.3f to %.3f um" [$moved getName] [expr {$y / double($dbu)}] \
  [expr {($y - 10 * $dbu) / double($dbu)}]]
write_db $::env(CASE_OUTPUT)
