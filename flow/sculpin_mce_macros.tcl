# Top partitions and memories

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {cell} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Every macro stands on the 0.048 um grid of the M4 and M5 tracks, so
# that its pins lie on tracks of the top
set track 0.048
proc on_track {value} {
  expr {round($value / $::track) * $::track}
}

# Put the partitions in a row along the south edge, bank 0 at the west,
# pins north against the band, with the outline's edge margins and channels
set banks [instances_of mce_bank]
if {[llength $banks] != 4} {
  error "expected four partitions, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set x $edge_margin
foreach name $banks {
  place_macro -macro_name $name -location [list [on_track $x] $core_bottom] -orientation R0 -exact
  set x [expr {$x + $bank_width + $channel}]
}
set band_bottom [expr {$core_bottom + $bank_height}]
set band_middle [expr {($band_bottom + $core_top) / 2}]

# Stand the descriptor macros at the east end as a facing pair above the
# outline's corridor, with the staging and prefetch between them
set descriptors [instances_of fakeram_256x64]
if {[llength $descriptors] != 2} {
  error "expected two descriptor macros, found [llength $descriptors]"
}
lassign [size_of [lindex $descriptors 0]] desc_width desc_height
set desc_gap 26.0
set desc_bottom [expr {ceil(($band_bottom + $corridor) / $track - 1e-6) * $track}]
set desc_east [expr {floor(($core_right - $desc_width) / $track) * $track}]
set desc_west [on_track [expr {$desc_east - $desc_width - $desc_gap}]]
place_macro -macro_name [lindex $descriptors 0] -location [list $desc_west $desc_bottom] -orientation MY -exact
place_macro -macro_name [lindex $descriptors 1] -location [list $desc_east $desc_bottom] -orientation R0 -exact
if {$desc_bottom + $desc_height > $core_top - $rows_above * $row_height} {
  error "descriptor macros leave fewer than $rows_above rows above them"
}

# Stack the four session tables in one column at the middle of the band,
# just west of the lane pins' midpoint, with pins east toward admission
set sessions [instances_of fakeram7_64x28]
if {[llength $sessions] != 4} {
  error "expected four session tables, found [llength $sessions]"
}
lassign [size_of [lindex $sessions 0]] session_width session_height
set middle [expr {round([[$block getDieArea] xMax] / 2.0 / $dbu / 0.054) * 0.054}]
set x [expr {$middle - $session_width}]
set pitch [on_track [expr {$session_height + 5.4}]]
set y [on_track [expr {$band_middle + 1.5 * $pitch - $session_height / 2}]]
foreach name $sessions {
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  set y [expr {$y - $pitch}]
}

foreach name [concat $banks $descriptors $sessions] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the descriptor store between the macros, next to their pins, and in
# the rows above them under the descriptor pins. Left free, placement put
# 271 of the 403 staging and prefetch registers west of the pair.
set desc_region [odb::dbRegion_create $block desc_store]
$desc_region setRegionType INCLUSIVE
odb::dbBox_create $desc_region [expr {round(($desc_west + $desc_width) * $dbu)}] [expr {round($desc_bottom * $dbu)}] \
  [expr {round($desc_east * $dbu)}] [expr {round($core_top * $dbu)}]
odb::dbBox_create $desc_region [expr {round($desc_west * $dbu)}] [expr {round(($desc_bottom + $desc_height) * $dbu)}] \
  [expr {round(($desc_east + $desc_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set desc_group [odb::dbGroup_create $desc_region desc_store]

# Take the store's registers, then every gate whose loads all lie in the
# store, so that the queue's input and read multiplexers join their
# registers. With the registers alone in the region, 1,624 nets had to
# cross into the east end, where 959 tracks reach, and global routing
# overflowed.
set in_store {}
foreach inst [$block getInsts] {
  if {[string match u_desc.* [$inst getName]]} {
    dict set in_store [$inst getName] 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $in_store [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} continue
      if {[llength [$net getBTerms]]} {
        set inside 0
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $in_store [[$load getInst] getName]]} {
            set inside 0
          }
        }
      }
    }
    if {$inside && $loads} {
      dict set in_store [$inst getName] 1
      set grown 1
    }
  }
}
set members 0
dict for {name flag} $in_store {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isBlock]} {
    $desc_group addInst $inst
    incr members
  }
}
puts "macros: $members cells of the descriptor store between and above the descriptor macros"
