# Spare cell clusters on a routed level

set spare_in [expr {[info exists ::env(SPARE_IN)] ? $::env(SPARE_IN) : "0_base"}]
set spare_out [expr {[info exists ::env(SPARE_OUT)] ? $::env(SPARE_OUT) : "9_route"}]
set stage_in $spare_in.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan_common.tcl

read_spef $results/$spare_in.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Grid of each level, from its standard-cell area and the 20 um reach
set grid {mce_bank {4 4} sculpin_mce {17 3}}
lassign [dict get $grid $design] columns grid_rows
# Every register is to have a spare flop of its clock within this reach,
# between cell centres
set reach 20.0
set placement_margin 2.0
set cluster_spread 2.0
set stub_limit 20.0
set clock_buffers {}

# Keep the start: master and place of every instance
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts [format "spares: start setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

remove_fillers
global_route -start_incremental

# The standard-cell area: the core, or at the top the band above the
# partition row
set core [$block getCoreArea]
set area_x0 [expr {[$core xMin] / double($dbu)}]
set area_x1 [expr {[$core xMax] / double($dbu)}]
set area_y0 [expr {[$core yMin] / double($dbu)}]
set area_y1 [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_bank"} {
    set area_y0 [expr {max($area_y0, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set pitch_x [expr {($area_x1 - $area_x0) / $columns}]
set pitch_y [expr {($area_y1 - $area_y0) / $grid_rows}]
puts [format "spares: %d x %d clusters over %.2f x %.2f um from (%.2f, %.2f), pitch %.2f x %.2f um, reach %.2f um" \
  $columns $grid_rows [expr {$area_x1 - $area_x0}] [expr {$area_y1 - $area_y0}] $area_x0 $area_y0 \
  $pitch_x $pitch_y [expr {($pitch_x + $pitch_y) / 2}]]

# Placement regions: the boxes, in dbu, and the group that owns them
set regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set groups [$region getGroups]
  if {![llength $boxes] || ![llength $groups]} continue
  lappend regions [list [lindex $groups 0] $boxes]
  puts "spares: region [$region getName] of group [[lindex $groups 0] getName], [llength $boxes] boxes"
}
set all_region_boxes {}
foreach entry $regions {
  lappend all_region_boxes {*}[lindex $entry 1]
}

# The level's main threshold flavour: the commonest of its logic cells
# other than SLVT
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L)$} [$master getName] -> vt]} {
    dict incr flavours $vt
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts "spares: main flavour $vt ([join [dict values $flavours] { against }] cells)"

# What each cluster holds: name, count, cell. The flops follow, one for
# each clock around the cluster.
set cluster_cells {
  inv 2 INVx2 nand2 2 NAND2xp5 nor2 2 NOR2xp33 aoi22 1 AOI22xp5 oai22 1 OAI22xp5
  xor2 1 XOR2xp5 ao22 1 AO22x1 buf 1 BUFx4 tielo 1 TIELOx1
}
proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::vt]
  if {[is_null $master]} {
    error "spares: cell ${cell}_ASAP7_75t_$::vt is not in the libraries"
  }
  return $master
}

# Row occupancy: each row's box, orientation and site, and the spans that
# instances take in it. Rows of one height stand on one pitch, so the
# rows that a box crosses are found from its y range.
set row_count 0
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set i $row_count
  incr row_count
  set row_box($i) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_orient($i) [$row getOrient]
  set row_site($i) [[$row getSite] getWidth]
  set row_spans($i) {}
  dict lappend row_at [$box yMin] $i
  lappend row_ys [$box yMin]
}
set row_height [expr {[lindex $row_box(0) 3] - [lindex $row_box(0) 1]}]
set row_base [tcl::mathfunc::min {*}$row_ys]
proc rows_crossing {y0 y1} {
  set found {}
  set k [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
  for {set y [expr {$::row_base + $k * $::row_height}]} {$y < $y1} {incr y $::row_height} {
    if {[dict exists $::row_at $y]} {
      foreach i [dict get $::row_at $y] {
        lassign $::row_box($i) rx0 ry0 rx1 ry1
        if {$ry1 > $y0 && $rx0 < $::box_x1 && $rx1 > $::box_x0} {
          lappend found $i
        }
      }
    }
  }
  return $found
}
proc occupy {box} {
  lassign $box ::box_x0 y0 ::box_x1 y1
  foreach i [rows_crossing $y0 $y1] {
    lappend ::row_spans($i) [list $::box_x0 $::box_x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Take spans out of a list of intervals, in one sweep
proc subtract {intervals spans} {
  set spans [lsort -integer -index 0 $spans]
  set kept {}
  foreach interval $intervals {
    lassign $interval a b
    set cursor $a
    foreach span $spans {
      lassign $span s0 s1
      if {$s1 <= $cursor} continue
      if {$s0 >= $b} break
      if {$s0 > $cursor} {
        lappend kept [list $cursor $s0]
      }
      set cursor [expr {max($cursor, $s1)}]
    }
    if {$cursor < $b} {
      lappend kept [list $cursor $b]
    }
  }
  return $kept
}

# Free intervals of a row where a cell of the given group may stand: inside
# that group's region boxes, or outside every region for a cell of no group
proc free_intervals {i group} {
  lassign $::row_box($i) x0 y0 x1 y1
  if {$group eq ""} {
    set cuts {}
    foreach box $::all_region_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set intervals [subtract [list [list $x0 $x1]] $cuts]
  } else {
    set intervals {}
    foreach entry $::regions {
      lassign $entry region_group boxes
      if {$region_group ne $group} continue
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $y0 && $by1 >= $y1 && $bx0 < $x1 && $bx1 > $x0} {
          lappend intervals [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
        }
      }
    }
  }
  return [subtract $intervals $::row_spans($i)]
}

# Find the free site nearest a point (um) for a cell, by the Manhattan
# distance of its centre: row, x and that distance in dbu. Rows are tried
# nearest first, and the search stops where a row's distance alone is no
# better.
proc find_near {master gx gy group} {
  set width [$master getWidth]
  set height [$master getHeight]
  set tx [expr {round($gx * $::dbu)}]
  set ty [expr {round($gy * $::dbu)}]
  set order {}
  for {set i 0} {$i < $::row_count} {incr i} {
    lassign $::row_box($i) x0 y0 x1 y1
    if {$y1 - $y0 != $height} continue
    lappend order [list $i [expr {abs(($y0 + $y1) / 2 - $ty)}]]
  }
  set best ""
  set best_cost Inf
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry i dy
    if {$dy >= $best_cost} break
    set site $::row_site($i)
    set origin [lindex $::row_box($i) 0]
    foreach interval [free_intervals $i $group] {
      lassign $interval a b
      # Align to the row's sites, inside the interval
      set first [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$last < $first} continue
      set x [expr {$origin + round(double($tx - $width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $i $x]
      }
    }
  }
  return [list {*}$best $best_cost]
}

# Put a cell into the free site nearest a point, and return its centre
proc place_near {inst gx gy group} {
  set best [find_near [$inst getMaster] $gx $gy $group]
  if {[llength $best] < 3} {
    error "spares: no free row space for [$inst getName] near ($gx, $gy)"
  }
  lassign $best i x
  $inst setOrient $::row_orient($i)
  $inst setLocation $x [lindex $::row_box($i) 1]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return [centre_of $box]
}

# Registers and their clocks: the port that each clock pin is fed from,
# through buffers, inverters and clock gates
set registers {}
set clock_counts {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $cell]} continue
  set clock [clock_root [$inst findITerm CLK]]
  lappend registers [list $clock {*}[centre_of [$inst getBBox]]]
  dict incr clock_counts $clock
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_counts] 0]
puts "spares: registers by clock: $clock_counts"

# Ungated leaf nets of each clock, with the places of their flops
proc ungated_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && ![is_null $net]} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set clock [ungated_root $iterm]
  if {$clock eq ""} continue
  set name [[$iterm getNet] getName]
  dict set leaves $clock $name clock $clock
  dict set leaves $clock $name net [$iterm getNet]
  set sinks [expr {[dict exists $leaves $clock $name sinks] ? [dict get $leaves $clock $name sinks] : {}}]
  dict set leaves $clock $name sinks [linsert $sinks end [centre_of [$inst getBBox]]]
}
dict for {clock nets} $leaves {
  puts "spares: clock $clock has [dict size $nets] ungated leaf nets"
}
set used_leaves {}

# Logic cells, for the reach of a cluster's place
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    lappend cell_centres [centre_of [$inst getBBox]]
  }
}

# Whether a point lies on a row, outside every region
proc on_rows {x y} {
  set ::box_x0 [expr {round($x * $::dbu)}]
  set ::box_x1 [expr {$::box_x0 + 1}]
  set y [expr {round($y * $::dbu)}]
  foreach box $::all_region_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $::box_x0 && $bx1 > $::box_x0 && $by0 <= $y && $by1 > $y} {
      return 0
    }
  }
  expr {[llength [rows_crossing $y [expr {$y + 1}]]] > 0}
}

# Of the nearest points on the rows in eight directions from a grid point,
# and those up to 4 um beyond, the one with the least reach to the logic
# cells within a pitch and a half. A placed cluster counts by its
# farthest cell, one still to be placed by its point and its spread.
proc best_move {gx gy} {
  set candidates {}
  foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
    for {set k 1} {$k * 0.27 <= 30.0} {incr k} {
      set x [expr {$gx + $dx * $k * 0.27}]
      set y [expr {$gy + $dy * $k * 0.27}]
      if {[on_rows $x $y]} {
        for {set further 0} {$further <= 4} {incr further} {
          set fx [expr {$x + $dx * $further}]
          set fy [expr {$y + $dy * $further}]
          if {[on_rows $fx $fy]} {
            lappend candidates [list $fx $fy]
          }
        }
        break
      }
    }
  }
  set near {}
  foreach centre $::cell_centres {
    lassign $centre x y
    if {abs($x - $gx) > 1.5 * $::pitch_x || abs($y - $gy) > 1.5 * $::pitch_y} continue
    set nearest Inf
    foreach cluster $::clusters {
      if {[dict get $cluster gx] == $gx && [dict get $cluster gy] == $gy} continue
      set cells [dict get $cluster cells]
      if {[llength $cells]} {
        set farthest 0.0
        foreach inst $cells {
          lassign [centre_of [$inst getBBox]] cx cy
          set farthest [expr {max($farthest, abs($x - $cx) + abs($y - $cy))}]
        }
      } else {
        set farthest [expr {abs($x - [dict get $cluster gx]) + abs($y - [dict get $cluster gy]) + $::cluster_spread}]
      }
      set nearest [expr {min($nearest, $farthest)}]
    }
    lappend near [list $x $y $nearest]
  }
  set best ""
  set best_reach Inf
  foreach candidate $candidates {
    lassign $candidate cx cy
    set reach 0.0
    foreach cell $near {
      lassign $cell x y nearest
      set reach [expr {max($reach, min($nearest, abs($x - $cx) + abs($y - $cy) + $::cluster_spread))}]
    }
    if {$reach < $best_reach} {
      set best_reach $reach
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "spares: no free row space within 30 um of ($gx, $gy)"
  }
  return [list {*}$best $best_reach]
}

# The clusters: grid points, and the group of a region whose extent
# holds the point where that region's free rows are the nearest. A point
# just inside a memory's edge keeps to the free rows beyond that edge.
set grid_points {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend grid_points [list [expr {$area_x0 + ($i + 0.5) * $pitch_x}] [expr {$area_y0 + ($j + 0.5) * $pitch_y}]]
  }
}
set clusters {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set gx [expr {$area_x0 + ($i + 0.5) * $pitch_x}]
    set gy [expr {$area_y0 + ($j + 0.5) * $pitch_y}]
    set group ""
    foreach entry $regions {
      lassign $entry region_group boxes
      set xs {}
      set ys {}
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend xs $bx0 $bx1
        lappend ys $by0 $by1
      }
      if {$gx * $dbu >= [tcl::mathfunc::min {*}$xs] && $gx * $dbu <= [tcl::mathfunc::max {*}$xs]
          && $gy * $dbu >= [tcl::mathfunc::min {*}$ys] && $gy * $dbu <= [tcl::mathfunc::max {*}$ys]} {
        set probe [spare_master SDFHx1]
        set inside [lindex [find_near $probe $gx $gy $region_group] 2]
        set outside [lindex [find_near $probe $gx $gy ""] 2]
        if {$inside ne "" && ($outside eq "" || $inside < $outside)} {
          set group $region_group
        }
      }
    }
    set off [expr {$group eq "" && ![on_rows $gx $gy]}]
    lappend clusters [dict create name [format c%02d [llength $clusters]] px $gx py $gy gx $gx gy $gy group $group off $off \
      cells {} flops {}]
  }
}

proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each cluster's first spare flop takes the clock that most of the
# registers nearest to its grid point use
set nearest_counts {}
foreach register $registers {
  lassign $register clock x y
  set best ""
  set best_distance Inf
  set index 0
  foreach cluster $clusters {
    set d [distance $x $y [dict get $cluster gx] [dict get $cluster gy]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  dict incr nearest_counts "$best $clock"
}

# Place a spare flop of a clock in a cluster, and clock it from the
# nearest ungated leaf net of that clock that holds no spare flop yet
proc add_flop {index clock} {
  set cluster [lindex $::clusters $index]
  set name [dict get $cluster name]
  set group [dict get $cluster group]
  set n [expr {[llength [dict get $cluster flops]] + 1}]
  set inst [odb::dbInst_create $::block [spare_master SDFHx1] spare_${name}_sdfh_$n]
  if {$group ne ""} {
    $group addInst $inst
  }
  lassign [place_near $inst [dict get $cluster gx] [dict get $cluster gy] $group] x y
  if {![dict exists $::leaves $clock]} {
    error "spares: clock $clock has no ungated leaf net"
  }
  set best ""
  set best_distance Inf
  dict for {leaf info} [dict get $::leaves $clock] {
    if {[dict exists $::used_leaves $leaf]} continue
    foreach sink [dict get $info sinks] {
      set d [distance $x $y {*}$sink]
      if {$d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "spares: every ungated leaf net of $clock already holds a spare flop"
  }
  set leaf_net [dict get $::leaves $clock $best net]
  dict set ::used_leaves $best $leaf_net
  dict lappend cluster cells $inst
  lappend ::added $inst

  # A long stub would slow the leaf's edge at every flop on it, so a far
  # flop takes its clock through a buffer placed beside the leaf's nearest
  # flop, which the leaf sees as one pin
  if {$best_distance > $::stub_limit} {
    set nearest ""
    set nearest_distance Inf
    foreach sink [dict get $::leaves $clock $best sinks] {
      set d [distance $x $y {*}$sink]
      if {$d < $nearest_distance} {
        set nearest $sink
        set nearest_distance $d
      }
    }
    lassign $nearest sx sy
    set buffer_group ""
    foreach entry $::regions {
      lassign $entry region_group boxes
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$sx * $::dbu >= $bx0 && $sx * $::dbu < $bx1 && $sy * $::dbu >= $by0 && $sy * $::dbu < $by1} {
          set buffer_group $region_group
        }
      }
    }
    set buffer [odb::dbInst_create $::block [spare_master BUFx4] sparebuf_${name}_$n]
    if {$buffer_group ne ""} {
      $buffer_group addInst $buffer
    }
    place_near $buffer $sx $sy $buffer_group
    set stub [odb::dbNet_create $::block sparebuf_${name}_${n}_clock]
    $stub setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $stub
    [$inst findITerm CLK] connect $stub
    $buffer setDoNotTouch 1
    lappend ::added $buffer
    lappend ::clock_buffers $buffer
    set best "$best+[$buffer getName]"
  } else {
    [$inst findITerm CLK] connect $leaf_net
  }
  dict lappend cluster flops [list $inst $clock $best $best_distance $x $y]
  lset ::clusters $index $cluster
}

# Place a cluster beside its point: the first flop nearest, then the
# gates and the tie cell, largest first
proc place_cluster {index} {
  set cluster [lindex $::clusters $index]
  set clock $::main_clock
  set most 0
  dict for {key count} $::nearest_counts {
    lassign $key cluster_index register_clock
    if {$cluster_index == $index && $count > $most} {
      set clock $register_clock
      set most $count
    }
  }
  add_flop $index $clock
  set cluster [lindex $::clusters $index]
  set name [dict get $cluster name]
  set group [dict get $cluster group]
  set insts {}
  foreach {token count cell} $::cluster_cells {
    for {set n 1} {$n <= $count} {incr n} {
      lappend insts [odb::dbInst_create $::block [spare_master $cell] spare_${name}_${token}_$n]
    }
  }
  set insts [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts]
  foreach inst $insts {
    if {$group ne ""} {
      $group addInst $inst
    }
    place_near $inst [dict get $cluster gx] [dict get $cluster gy] $group
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [concat [dict get $cluster cells] $insts] {
    lassign [centre_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $insts] + 1}]
  dict set cluster cx [expr {$sum_x / $count}]
  dict set cluster cy [expr {$sum_y / $count}]
  dict lappend cluster cells {*}$insts
  lappend ::added {*}$insts
  lset ::clusters $index $cluster
}

# Clusters on the rows first. A point off the rows, on a memory or its
# keep-out, then moves to the nearby rows that leave the cells around it
# nearest to a cluster.
set added {}
set tie_nets {}
set index 0
foreach cluster $clusters {
  if {![dict get $cluster off]} {
    place_cluster $index
  }
  incr index
}
set index 0
foreach cluster $clusters {
  if {[dict get $cluster off]} {
    set gx [dict get $cluster gx]
    set gy [dict get $cluster gy]
    lassign [best_move $gx $gy] x y moved_reach
    puts [format "spares: grid point (%.2f, %.2f) is off the rows, taken to (%.2f, %.2f), %.2f um from the cells around it" \
      $gx $gy $x $y $moved_reach]
    dict set cluster gx $x
    dict set cluster gy $y
    lset clusters $index $cluster
    place_cluster $index
  }
  incr index
}

# Where the layout asks for it, add a cluster wherever a logic cell is left
# with no spare of some kind within the reach. A level laid out afresh can
# leave the cells beside a memory beyond the clusters of the grid.
proc uncovered_cells {} {
  set left {}
  foreach centre $::cell_centres {
    lassign $centre x y
    set nearest {}
    foreach cluster $::clusters {
      if {abs($x - [dict get $cluster gx]) + abs($y - [dict get $cluster gy]) > $::reach + 2 * $::cluster_spread} continue
      foreach inst [dict get $cluster cells] {
        regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> token
        lassign [centre_of [$inst getBBox]] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![dict exists $nearest $token] || $d < [dict get $nearest $token]} {
          dict set nearest $token $d
        }
      }
    }
    set worst 0.0
    foreach {token count cell} $::cluster_cells {
      set worst [expr {max($worst, [dict exists $nearest $token] ? [dict get $nearest $token] : Inf)}]
    }
    if {$worst > $::reach} {
      lappend left [list $x $y $worst]
    }
  }
  return [lsort -real -decreasing -index 2 $left]
}
if {[info exists ::env(SPARE_GAPS)]} {
  set uncovered [uncovered_cells]
  while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] x y worst
    set sum_x 0.0
    set sum_y 0.0
    set near 0
    foreach cell $uncovered {
      lassign $cell cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $reach} {
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        incr near
      }
    }
    set gx [expr {$sum_x / $near}]
    set gy [expr {$sum_y / $near}]
    lappend clusters [dict create name [format c%02d [llength $clusters]] px $gx py $gy gx $gx gy $gy group "" off 1 \
      cells {} flops {}]
    lassign [best_move $gx $gy] px py moved_reach
    set index [expr {[llength $clusters] - 1}]
    set cluster [lindex $clusters $index]
    dict set cluster gx $px
    dict set cluster gy $py
    lset clusters $index $cluster
    place_cluster $index
    puts [format "spares: %d cells up to %.2f um from a spare of some kind, cluster %s added at (%.2f, %.2f)" \
      [llength $uncovered] $worst [dict get $cluster name] $px $py]
    if {[llength $clusters] > 2 * $columns * $grid_rows} {
      error "spares: more than [llength $clusters] clusters, and cells are still beyond the reach"
    }
    set uncovered [uncovered_cells]
  }
}

# Then, clock by clock, the cluster that would cover the most registers
# still without a spare flop of their clock within the reach takes one
# more flop, until every register has one. A flop not yet placed is
# judged from its cluster's centre, with a margin for where it lands.
proc uncovered_registers {clock} {
  set left {}
  foreach register $::registers {
    lassign $register register_clock x y
    if {$register_clock ne $clock} continue
    set covered 0
    foreach cluster $::clusters {
      foreach flop [dict get $cluster flops] {
        lassign $flop inst flop_clock leaf d fx fy
        if {$flop_clock eq $clock && [distance $x $y $fx $fy] <= $::reach} {
          set covered 1
          break
        }
      }
      if {$covered} break
    }
    if {!$covered} {
      lappend left [list $x $y]
    }
  }
  return $left
}
foreach clock [dict keys $clock_counts] {
  set uncovered [uncovered_registers $clock]
  while {[llength $uncovered]} {
    set best ""
    set best_count 0
    set index 0
    foreach cluster $clusters {
      set count 0
      set has [expr {[lsearch -exact -index 1 [dict get $cluster flops] $clock] >= 0}]
      foreach point $uncovered {
        if {[distance {*}$point [dict get $cluster cx] [dict get $cluster cy]] <= $reach - $placement_margin} {
          incr count
        }
      }
      if {!$has && $count > $best_count} {
        set best $index
        set best_count $count
      }
      incr index
    }
    if {$best eq ""} {
      error "spares: [llength $uncovered] registers of $clock lie beyond $reach um of every spare flop, such as [lindex $uncovered 0]"
    }
    add_flop $best $clock
    set uncovered [uncovered_registers $clock]
  }
}
set flop_count [dict size $used_leaves]

# Tie every input of the cluster to its own tie cell. The gates keep
# their outputs open and are kept from repair; the flops stay free, since
# a flop held untouchable stops the clock tools.
foreach cluster $clusters {
  set name [dict get $cluster name]
  set net [odb::dbNet_create $block spare_${name}_tie]
  $net setSigType SIGNAL
  set tie [$block findInst spare_${name}_tielo_1]
  [$tie findITerm L] connect $net
  foreach inst [dict get $cluster cells] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
      $iterm connect $net
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
  lappend tie_nets $net
}
global_connect
check_placement

# Report the clusters
set handle [open $results/spares.txt w]
puts $handle "# Spare clusters: written by flow/spares.tcl"
puts $handle "# cluster\tgroup\tgrid_x\tgrid_y\tplace_x\tplace_y\tcells\tflops (clock leaf um)"
set type_counts {}
foreach cluster $clusters {
  set group [dict get $cluster group]
  set flops [lmap flop [dict get $cluster flops] {
    lassign $flop inst clock leaf d
    format "%s:%s:%s:%.1f" [$inst getName] $clock $leaf $d
  }]
  foreach inst [dict get $cluster cells] {
    dict incr type_counts [[$inst getMaster] getName]
  }
  puts $handle [join [list [dict get $cluster name] [expr {$group eq "" ? "-" : [$group getName]}] \
    [format %.2f [dict get $cluster px]] [format %.2f [dict get $cluster py]] \
    [format %.2f [dict get $cluster cx]] [format %.2f [dict get $cluster cy]] \
    [llength [dict get $cluster cells]] [join $flops " "]] \t]
}
close $handle
dict for {cell count} $type_counts {
  puts "spares: $count $cell"
}
puts "spares: [llength $clusters] clusters, [llength $added] cells, $flop_count spare flops, [dict size $used_leaves] leaf nets, [llength $clock_buffers] of them through a buffer"

# Count what moved, and route the tie nets and the leaf nets again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "spares: $name moved"
    incr moved
  }
}
if {$moved} {
  error "spares: $moved cells of the start moved"
}
set touched 0
dict for {leaf net} $used_leaves {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "spares: no cell of the start moved, [expr {$touched + [llength $tie_nets] + [llength $clock_buffers]}] nets to route"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $results/spares_congestion.rpt

set top_layer [expr {$design eq "mce_bank" ? "M5" : "M7"}]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer $top_layer \
  -output_drc $results/spares_drc.rpt \
  -verbose 1
puts "spares: [route_markers $results/spares_drc.rpt] violations after detailed route"
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $results/$spare_out.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$spare_out.spef
read_spef $results/$spare_out.spef
report_stage spares
