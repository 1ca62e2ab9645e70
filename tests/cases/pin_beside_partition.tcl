# Top with a west pin moved down beside the first partition

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop the rst_n pin 40 um, into the partition row's part of the edge
set bterm [$block findBTerm rst_n]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set shift [expr {40 * $dbu}]
set layer [$box getTechLayer]
set pin [lindex [$bterm getBPins] 0]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]
$pin setPlacementStatus PLACED
puts [format "case: rst_n moved from y %.3f to %.3f um" [expr {$y0 / double($dbu)}] [expr {($y0 - $shift) / double($dbu)}]]
write_db $::env(CASE_OUTPUT)
