# Functional ECO on the routed top

set stage_in 0_base.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan_common.tcl
source $::env(ECO_PATCH)

read_spef $results/0_base.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep the start: master and place of every instance
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts [format "eco: start setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

remove_fillers
global_route -start_incremental

# Names from a netlist keep their brackets bare; the database escapes
# those that are no bus index
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {[is_null $net]} {
    set net [$block findNet [escaped $name]]
  }
  if {[is_null $net]} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {[is_null $master]} {
    error "eco: cell $name is not in the libraries"
  }
  return $master
}

# Create the patch's nets and gates
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach entry $patch_instances {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}

# Create the new registers as scan flops on the patch's nets
set new_flops {}
foreach entry $patch_flops {
  lassign $entry name master data output clock
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] [escaped $name]]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm QN] connect [find_net $output]
  lappend added $inst
  lappend new_flops [list $inst $clock]
}

# Move the changed registers' D pins onto the patch
set touched_nets {}
foreach entry $patch_reconnect {
  lassign $entry name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  dict set touched_nets [$old getName] $old
}

# Take out the gates left without loads, and the nets left empty
set removed 0
foreach entry $patch_removed {
  set inst [$block findInst [lindex $entry 0]]
  if {[is_null $inst]} {
    error "eco: gate [lindex $entry 0] is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![is_null $net] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
dict for {name net} $touched_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr emptied
  }
}
puts "eco: [llength $added] cells added, $removed removed, $emptied nets emptied"

# Place each new cell at the mean of the pins it connects to, a few
# rounds so that cells fed only by new cells follow their fan-in
set positions {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[is_null $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $before $name]} {
          lassign [centre_of [$neighbour getBBox]] x y
        } elseif {[dict exists $positions $name]} {
          lassign [dict get $positions $name] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [centre_of [$bterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Spread and legalize the new cells with every other cell locked. Left
# at their fan-in's mean, they crowd the routing around the register port.
proc lock_start {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM SUGGESTED} && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend locked [list $inst $status]
    }
  }
  return $locked
}

proc unlock_start {locked} {
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

set locked [lock_start]
global_placement -skip_initial_place -density 0.35
detailed_placement

# Return the port that drives a clock pin through buffers and inverters
# alone, or nothing for a gated clock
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

# Clock each new flop from the leaf net of the nearest flop of its clock,
# and take scan enable from the same flop
set sinks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    lappend sinks $inst
  }
}
foreach entry $new_flops {
  lassign $entry inst clock
  lassign [centre_of [$inst getBBox]] x y
  set best ""
  set best_distance Inf
  foreach sink $sinks {
    lassign [centre_of [$sink getBBox]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance && [ungated_root [$sink findITerm CLK]] eq $clock} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no flop of clock $clock to take a leaf from"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "eco: %s on %s beside %s (%.1f um)" [$inst getName] \
    [[[$best findITerm CLK] getNet] getName] [$best getName] $best_distance]
}

# Stitch the new flops, at most two a chain: each joins the nearest chain
# still under that count, behind the nearest flop of its own clock there
set rows {}
set handle [open $results/0_base_scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend rows [split $line \t]
}
close $handle
set places {}
foreach row $rows {
  lassign $row chain bit name
  if {$bit ne "-" && ![string match u_bank* $name]} {
    dict set places $name [centre_of [[$block findInst $name] getBBox]]
  }
}
set quota 2
set taken [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  lassign [centre_of [$inst getBBox]] x y
  set best ""
  set best_distance Inf
  set position 0
  foreach row $rows {
    lassign $row chain bit name cell row_clock
    if {$bit ne "-" && $row_clock eq $clock && ![string match u_bank* $name]
        && (![dict exists $taken $chain] || [dict get $taken $chain] < $quota)} {
      lassign [dict get $places $name] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    incr position
  }
  if {$best eq ""} {
    error "eco: no chain has room for [$inst getName]"
  }
  lassign [lindex $rows $best] chain bit name
  lassign [lindex $rows [expr {$best + 1}]] next_chain next_bit next_name
  # The element after the predecessor takes its scan input from the new
  # flop, and the new flop takes the net that fed it
  if {$next_chain ne $chain} {
    error "eco: $name ends chain $chain"
  }
  if {[string match */* $next_name]} {
    set successor [[$block findInst [lindex [split $next_name /] 0]] findITerm "scan_in\[[expr {$chain % 8}]\]"]
  } else {
    set next [$block findInst $next_name]
    set successor [$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "D" : "SI"}]]
  }
  if {[is_null $successor] || [is_null [$successor getNet]]} {
    error "eco: no scan successor of $name on chain $chain"
  }
  set scan_net [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  dict incr taken $chain
  set bare [string map {\\[ [ \\] ]} [$inst getName]]
  dict set places $bare [list $x $y]
  set rows [linsert $rows [expr {$best + 1}] [list $chain 0 $bare [[$inst getMaster] getName] $clock 1]]
  puts [format "eco: %s joins chain %d behind %s (%.1f um)" [$inst getName] $chain $name $best_distance]
}

# Write the chain map with the bits counted again
set handle [open $results/scan_chains.txt w]
puts $handle "# chain\tbit\tinstance\tcell\tclock\tinverts"
set counts {}
foreach row $rows {
  lassign $row chain bit name cell clock inverts
  if {$bit ne "-"} {
    set bit [expr {[dict exists $counts $chain] ? [dict get $counts $chain] : 0}]
    dict incr counts $chain
  }
  puts $handle [join [list $chain $bit $name $cell $clock $inverts] \t]
}
close $handle
dict for {chain count} $counts {
  puts "eco: chain $chain holds $count flops"
}
global_connect

# Repair the new logic only: every cell of the start is left as it is,
# and stays locked, since repair shifts its neighbours otherwise
set_dont_touch [get_cells *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
unset_dont_touch [get_cells *]

detailed_placement
unlock_start $locked
check_placement

# Count what moved, and route every net of a new, resized or moved cell
set moved 0
set touched $touched_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    if {[lrange [dict get $before $name] 1 2] ne [lrange $now 1 2]} {
      puts "eco: $name moved from [lrange [dict get $before $name] 1 2] to [lrange $now 1 2]"
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![is_null $net] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $moved cells of the start moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $results/eco_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results/functional_eco_drc.rpt \
  -verbose 1
puts "eco: [route_markers $results/functional_eco_drc.rpt] violations after detailed route"
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $results/9_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_route.spef
read_spef $results/9_route.spef
report_stage functional_eco
