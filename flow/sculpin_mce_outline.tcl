# Top outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin 1.08
set row_height 0.27
set channel 12.0
set ratio 2.5

# Set the width by the partition row: four partitions and five channels
set bank [$db findMaster mce_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set row_width [expr {4 * $bank_width + 5 * $channel}]

# Round the height down to whole rows and take the width from the ratio,
# so that the channels come out at 12 um or a little less
set die_height [expr {floor($row_width / $ratio / $row_height) * $row_height}]
set die_width [expr {$ratio * $die_height}]
set channel [expr {($die_width - 4 * $bank_width) / 5}]
set band_depth [expr {$die_height - $bank_height - 2 * $margin}]
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, band %.3f um deep" \
  $die_width $die_height $bank_width $bank_height $channel $band_depth]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
