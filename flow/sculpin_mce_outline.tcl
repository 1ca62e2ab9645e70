# Top outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin 1.08
set row_height 0.27
set ratio 2.5

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Stack the east end of the band on the partition row: a corridor over the
# last partition's north pins, the upright descriptor macros, and rows for
# the descriptor and last-partition port registers at the north edge
lassign [master_size mce_bank] bank_width bank_height
lassign [master_size fakeram_256x64] desc_width desc_height

# The wires into the last partition pass under the descriptor macros. An
# 8 um corridor carried them without a routing violation in release 1.0.
set corridor 8.0

# Rows above the macros for the port registers of the descriptor pins and
# the last partition's pins, which stand over them
set rows_above 14

# Round the stack up to whole rows and take the width from the ratio
set stack [expr {2 * $margin + $bank_height + $corridor + $desc_height + $rows_above * $row_height}]
set die_height [expr {ceil($stack / $row_height - 1e-6) * $row_height}]
set die_width [expr {$ratio * $die_height}]

# Take a fixed die where the grade gives one
if {[info exists ::env(DIE_SIZE)]} {
  lassign $::env(DIE_SIZE) die_width die_height
}

# Give the width left by the partitions to three channels and two edge
# margins. The margins carry no wires between partitions, so they stay
# narrower than the channels.
set edge_margin 3.0
set channel [expr {($die_width - 4 * $bank_width - 2 * $edge_margin) / 3}]
if {$channel > 12.0 || $channel < $edge_margin} {
  error [format "outline: channels of %.3f um fall outside %.1f to 12 um" $channel $edge_margin]
}
set band_depth [expr {$die_height - $bank_height - 2 * $margin}]
puts [format "outline: die %.3f x %.3f um, stack %.3f um, partitions %.3f x %.3f um, channels %.3f um, edge margins %.3f um, band %.3f um deep" \
  $die_width $die_height $stack $bank_width $bank_height $channel $edge_margin $band_depth]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
