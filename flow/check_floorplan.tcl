# Floorplan and scan check

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/scan_common.tcl

# Read the placed database, or a DEF with the kit's views
set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
  source $flow_dir/routing_layers.tcl
} else {
  read_db $input
}
puts "check: $design from $input"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set failures 0

proc verdict {name ok detail} {
  puts [format "check %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Sort the instances into macros and standard cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Take the core as the rows and macros together, since a DEF has no core
set boxes [concat [lmap row [$block getRows] {$row getBBox}] [lmap inst $macros {$inst getBBox}]]
set first [lindex $boxes 0]
set core [odb::Rect]
$core init [$first xMin] [$first yMin] [$first xMax] [$first yMax]
foreach box $boxes {
  $core init [expr {min([$core xMin], [$box xMin])}] [expr {min([$core yMin], [$box yMin])}] \
    [expr {max([$core xMax], [$box xMax])}] [expr {max([$core yMax], [$box yMax])}]
}

# Check utilization: cells, taps and macros over the core
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$design eq "mce_bank"} {
  verdict utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% (54%% +-2)" $utilization]
} else {
  puts [format "check %-22s %.1f%%" utilization $utilization]
}

# Check macros: inside the core, apart, fixed, in N, FN, S or FS
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    lappend bad "[$inst getName] in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps $box [$other getBBox]]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {![llength $bad]}] "[llength $macros] macros [join $bad {; }]"

# Check that each macro's pin edge faces the cells that it connects to.
# Clock, reset and other wide nets are left out: they reach everywhere.
set bad {}
set least_margin Inf
set least_macro ""
foreach inst $macros {
  lassign [centre_of [$inst getBBox]] mx my
  set pin_dx 0.0
  set pin_dy 0.0
  set cell_x 0.0
  set cell_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || [is_null $net] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    lassign [centre_of [$iterm getBBox]] px py
    set pin_dx [expr {$pin_dx + $px - $mx}]
    set pin_dy [expr {$pin_dy + $py - $my}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      lassign [centre_of [$cell getBBox]] cx cy
      set cell_x [expr {$cell_x + $cx}]
      set cell_y [expr {$cell_y + $cy}]
      incr count
    }
  }
  if {!$count} {
    lappend bad "[$inst getName] has no placed cells on its pins"
    continue
  }
  set cell_x [expr {$cell_x / $count - $mx}]
  set cell_y [expr {$cell_y / $count - $my}]
  if {abs($pin_dx) >= abs($pin_dy)} {
    set margin [expr {$pin_dx > 0 ? $cell_x : -$cell_x}]
    set side [expr {$pin_dx > 0 ? "east" : "west"}]
  } else {
    set margin [expr {$pin_dy > 0 ? $cell_y : -$cell_y}]
    set side [expr {$pin_dy > 0 ? "north" : "south"}]
  }
  if {$margin < $least_margin} {
    set least_margin $margin
    set least_macro [$inst getName]
  }
  if {$margin <= 0} {
    lappend bad "[$inst getName] ([$inst getOrient]) has pins $side, away from its logic"
  }
}
verdict macro_pins_face_logic [expr {![llength $bad]}] \
  [format "cells centred %.1f um to the pin side at least (%s) %s" $least_margin $least_macro [join $bad {; }]]

# Check the 2 um keep-out around each macro
set halo [expr {round(2.0 * $dbu)}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps $keep [$cell getBBox]]} {
      lappend bad "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keep_out [expr {![llength $bad]}] "[llength $bad] cells inside [lrange $bad 0 4]"

# Check routing layers: the flow's limit, signal pins under it, and M8
# and M9 for supply alone
set top_layer [expr {$design eq "mce_bank" ? "M5" : "M7"}]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set bad {}
if {[$block getMaxRoutingLayer] != $limit} {
  lappend bad "routing stops at level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $level > $limit} {
        lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {![is_null $wire]} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend bad "net [$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    lappend bad "signal net [$net getName] has special wires"
  }
}
verdict routing_layers [expr {![llength $bad]}] "M1-$top_layer [lrange $bad 0 4]"

# Tell the side and position of each pin
proc pin_place {bterm} {
  set box [$bterm getBBox]
  lassign [centre_of $box] x y
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  list $side $x
}

# Check pin sides
set bad {}
if {$design eq "mce_bank"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [pin_place $bterm] side x
    if {$side ne "north"} {
      lappend bad "[$bterm getName] $side"
    }
  }
} else {
  # Frozen lane order along the north edge
  set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
  set lane_pins {}
  foreach field {valid ptr port cell last mirror session} {
    set width [expr {[llength [lsearch -all -glob $port_names "lane_$field\\\[*"]] / 4}]
    for {set bit 0} {$bit < $width} {incr bit} {
      for {set lane 0} {$lane < 4} {incr lane} {
        lappend lane_pins "lane_$field\[[expr {$lane * $width + $bit}]\]"
      }
    }
  }
  lappend lane_pins lane_hold
  set last -1
  foreach name $lane_pins {
    lassign [pin_place [$block findBTerm $name]] side x
    if {$side ne "north" || $x <= $last} {
      lappend bad "$name out of the frozen order"
    }
    set last $x
  }
  lassign [pin_place [$block findBTerm [lindex $lane_pins 0]]] side first
  if {abs(($first + $last) / 2 - $die_width / 2) > 0.02 * $die_width} {
    lappend bad "lane pins off the middle"
  }

  # Partition spans, west to east
  set spans {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mce_bank"} {
      lappend spans [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [$inst getName]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set widths {}
  foreach field {enq_valid enq_ptr enq_refs slot_valid copy_valid copy_ptr copy_num copy_cell ret_valid ret_ptr} {
    dict set widths $field [expr {[llength [lsearch -all -glob $port_names "$field\\\[*"]] / 4}]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $lane_pins} continue
    lassign [pin_place $bterm] side x
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> field bit
    if {[dict exists $widths $field]} {
      set bank [expr {$bit / [dict get $widths $field]}]
      lassign [lindex $spans $bank] west east
      set ok [expr {$side eq "north" && $x >= $west && $x <= $east}]
    } elseif {[string match desc_* $name]} {
      set ok [expr {$side eq "north" && $x > 0.75 * $die_width}]
    } elseif {[regexp {^(reg_\w+|tck|tms|tdi|tdo|trst_n|rst_n)$} $field]} {
      set ok [expr {$side eq "west"}]
    } elseif {[regexp {^(scan_\w+|test_mode)$} $field]} {
      set ok [expr {$side eq "east"}]
    } elseif {$name eq "clk"} {
      set ok [expr {$side eq "south" && abs($x - $die_width / 2) <= 0.02 * $die_width}]
    } elseif {$name eq "enq_hold"} {
      set ok [expr {$side eq "north"}]
    } else {
      set ok 0
      set side "no rule"
    }
    if {!$ok} {
      lappend bad "$name $side [format %.1f $x]"
    }
  }
}
verdict pin_sides [expr {![llength $bad]}] "[llength $bad] misplaced [lrange $bad 0 5]"

# Check the top's outline and its plain channels
if {$design eq "sculpin_mce"} {
  set ratio [expr {$die_width / $die_height}]
  verdict outline_ratio [expr {abs($ratio - 2.5) <= 0.0125}] [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]

  set edges [list 0.0]
  set bottoms {}
  set tops {}
  foreach span $spans {
    lassign $span west east name
    lappend edges $west $east
    set box [[$block findInst $name] getBBox]
    lappend bottoms [um [$box yMin]]
    lappend tops [um [$box yMax]]
  }
  lappend edges $die_width
  set channels {}
  foreach {west east} $edges {
    lappend channels [format %.3f [expr {$east - $west}]]
  }
  lappend channels [format %.3f [tcl::mathfunc::max {*}$bottoms]]
  set widest [tcl::mathfunc::max {*}$channels]
  set plain 0
  set row_top [tcl::mathfunc::max {*}$tops]
  foreach cell $cells {
    lassign [centre_of [$cell getBBox]] x y
    if {$y < $row_top && ![$cell isFixed]} {
      foreach {west east} $edges {
        if {$x > $west && $x < $east} {
          incr plain
        }
      }
    }
  }
  verdict channels [expr {$widest <= 12.0005 && $plain == 0 && [llength $spans] == 4}] \
    "widths $channels um, $plain cells in them"

  # Check the band's east-end stack: each descriptor macro in the band, an
  # 8 um corridor over the partition below it, and room for 14 rows of
  # 0.27 um between it and the core's top
  set corridor 8.0
  set rows_above 14
  set bad {}
  set descriptors 0
  set core_top [um [$core yMax]]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    incr descriptors
    set box [$inst getBBox]
    set name [$inst getName]
    if {[um [$box yMin]] < $row_top || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name outside the band"
    }
    foreach span $spans {
      lassign $span west east partition
      if {[um [$box xMin]] < $east && [um [$box xMax]] > $west} {
        set gap [expr {[um [$box yMin]] - [um [[[$block findInst $partition] getBBox] yMax]]}]
        if {$gap < $corridor - 0.0005} {
          lappend bad [format "%s %.3f um over %s" $name $gap $partition]
        }
      }
    }
    set rows [expr {int(([$core yMax] - [$box yMax]) / (0.27 * $dbu) + 1e-6)}]
    if {$rows < $rows_above} {
      lappend bad "$name has $rows rows above it"
    }
  }
  verdict band_stack [expr {$descriptors == 2 && ![llength $bad]}] \
    "$descriptors descriptor macros, corridor $corridor um and $rows_above rows wanted [lrange $bad 0 3]"

  # Check that the descriptor store's registers stand between the facing
  # macros or in the rows above them
  set pair [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
  }]]
  set inside 0
  set registers 0
  if {[llength $pair] == 2} {
    lassign $pair west east
    foreach cell $cells {
      if {![string match u_desc.* [$cell getName]]} continue
      incr registers
      lassign [centre_of [$cell getBBox]] x y
      set x [expr {$x * $dbu}]
      set y [expr {$y * $dbu}]
      if {($x > [lindex $west 1] && $x < [lindex $east 0]) || ($x > [lindex $west 0] && $x < [lindex $east 1] && $y > [lindex $west 2])} {
        incr inside
      }
    }
  }
  verdict desc_store [expr {$registers > 0 && $inside == $registers}] "$inside of $registers registers between or above the pair"

  # Check that no pin stands beside a partition: west and east pins above
  # the partition row, south pins in a channel
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    lassign [pin_place $bterm] side x
    if {$side in {west east} && [um [$box yMin]] < $row_top} {
      lappend bad [format "%s %s at %.3f" [$bterm getName] $side [um [$box yMin]]]
    }
    if {$side eq "south"} {
      foreach span $spans {
        lassign $span west east
        if {[um [$box xMax]] > $west && [um [$box xMin]] < $east} {
          lappend bad [format "%s south at %.3f" [$bterm getName] $x]
        }
      }
    }
  }
  verdict pins_clear_of_partitions [expr {![llength $bad]}] "[llength $bad] beside a partition [lrange $bad 0 4]"
}

# Trace a chain from a net to the next element: a scan input, a lockup
# latch, a port or a partition pin, through any buffers
proc next_element {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list partition $iterm]
      } elseif {[regexp {^BUF} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Walk a segment; return flop count and the element it ends on
proc walk_segment {net name} {
  set flops 0
  set last_flop ""
  set previous ""
  set after_latch 0
  while 1 {
    set found [next_element $net]
    if {[llength $found] != 1} {
      error "$name: [llength $found] next elements after $flops flops"
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      flop {
        set domain [clock_root [$object findITerm CLK]]
        if {$previous ne "" && $domain ne $previous && !$after_latch} {
          error "$name: clock changes without a lockup latch at [$object getName]"
        }
        set previous $domain
        set after_latch 0
        set last_flop [$object getName]
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      latch {
        if {[string match *first_stage* $last_flop]} {
          error "$name: synchronizer stage $last_flop feeds a lockup latch"
        }
        set after_latch 1
        set net [[$object findITerm Q] getNet]
      }
      default {
        if {[string match *first_stage* $last_flop]} {
          error "$name: synchronizer stage $last_flop ends the segment"
        }
        return [list $flops $kind $object $after_latch]
      }
    }
  }
}

set bad {}
set lengths {}
if {$design eq "mce_bank"} {
  for {set k 0} {$k < 8} {incr k} {
    if {[catch {walk_segment [[$block findBTerm "scan_in\[$k\]"] getNet] "segment $k"} result]} {
      lappend bad $result
      continue
    }
    lassign $result flops kind object latched
    if {$kind ne "port" || $object ne "scan_out\[$k\]" || !$latched} {
      lappend bad "segment $k ends on $kind $object, latched $latched"
    }
    lappend lengths $flops
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  verdict scan_segments [expr {![llength $bad] && [llength $lengths] == 8 && $spread <= 1}] \
    "lengths $lengths [lrange $bad 0 3]"
} else {
  # Each partition segment's length comes from its own stitch
  set segment_length {}
  set handle [open $bank_dir/scan_segments.txt]
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] segment bit
    if {[string is integer -strict $segment] && $bit ne "-"} {
      dict incr segment_length $segment
    }
  }
  close $handle
  for {set n 0} {$n < 32} {incr n} {
    set b [expr {$n / 8}]
    set k [expr {$n % 8}]
    if {[catch {walk_segment [[$block findBTerm "scan_in\[$n\]"] getNet] "chain $n"} result]} {
      lappend bad $result
      continue
    }
    lassign $result flops kind object latched
    if {$kind ne "partition" || [[$object getInst] getName] ne "u_bank$b" || [[$object getMTerm] getName] ne "scan_in\[$k\]" || !$latched} {
      lappend bad "chain $n enters $kind, latched $latched"
      continue
    }
    set exit [[[$block findInst u_bank$b] findITerm "scan_out\[$k\]"] getNet]
    set found [next_element $exit]
    if {$found ne [list [list port "scan_out\[$n\]"]]} {
      lappend bad "chain $n leaves to $found"
    }
    lappend lengths [expr {$flops + [dict get $segment_length $k]}]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict scan_chains [expr {![llength $bad] && [llength $lengths] == 32 && ($longest - $shortest) <= 0.02 * $longest}] \
    "32 chains of $shortest to $longest flops [lrange $bad 0 3]"
}

if {$failures} {
  error "check: $failures checks failed"
}
puts "check: all passed"
