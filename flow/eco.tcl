# Timing ECO on the routed database

# A later round in another mode reads this one's output under other names
if {![info exists eco_in]} {
  set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "9_route"}]
  set eco_out 10_eco
  set eco_name eco
}
set stage_in $eco_in.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/report.tcl

read_spef $results/$eco_in.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Take the scan exits to another Vt where the grade asks for it. The
# partition times scan_out in shift alone, while the top times it in every
# mode against 100 ps before the next edge, which is short at 1000 ps.
if {[info exists ::env(SCAN_EXIT_VT)]} {
  set exits {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_*_exit [$inst getName]]} {
      lappend exits $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend exits [$iterm getInst]
      }
    }
  }
  foreach inst $exits {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$::env(SCAN_EXIT_VT) name
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
      error "eco: no cell $name for [$inst getName]"
    }
    $inst swapMaster $twin
  }
  puts "eco: [llength $exits] scan exit cells taken to $::env(SCAN_EXIT_VT)"
}

# Count the setup, hold, slew, load and fanout violations left
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_faults [regexp -all -line {\(VIOLATED\)} $limits]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $limit_faults]
if {$limit_faults} {
  puts $limits
}

# Leave the routed database as it stands when nothing fails. Hold keeps
# 5 ps in hand, because flat timing across the levels reads a few ps worse.
set hold_margin 5.0
if {$setup >= 0 && $hold * 1e12 >= $hold_margin && !$limit_faults} {
  puts "eco: nothing to repair"
  write_db $results/$eco_out.odb
  file copy -force $results/$eco_in.spef $results/$eco_out.spef
  file mtime $results/$eco_out.spef [clock seconds]
} else {
  set round 1
  while 1 {
    # Lock the placed cells while the repair runs, and afterwards keep those
    # locked that it did not add or resize, so that legalizing moves only
    # the new ones. Macros keep their own status.
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
      }
    }

    global_route -start_incremental

    # Where the grade asks for it, take out the hold buffers of failing setup
    # paths whose hold keeps the margin without them. Hold repair before the
    # routed clock tree put some on inputs whose hold no longer needs them.
    set reclaimed {}
    if {$round == 1 && [info exists ::env(ECO_HOLD_RECLAIM)]} {
      foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
          set name [get_full_name [get_property $point pin]]
          if {![regexp {^(hold\d+)/A$} $name -> buffer] || [$block findInst $buffer] eq "NULL"} continue
          set hold_end [find_timing_paths -path_delay min -through [get_pins $buffer/Y] -group_path_count 1 -endpoint_path_count 1]
          if {![llength $hold_end]} continue
          set arrivals {}
          foreach hold_point [get_property $hold_end points] {
            dict set arrivals [get_full_name [get_property $hold_point pin]] [get_property $hold_point arrival]
          }
          set delay [expr {[dict get $arrivals $buffer/Y] - [dict get $arrivals $buffer/A]}]
          set left [expr {[get_property $hold_end slack] - $delay}]
          if {$left < $hold_margin + $::env(ECO_HOLD_RECLAIM)} continue
          set inst [$block findInst $buffer]
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
              lappend reclaimed [[$iterm getNet] getName]
            }
          }
          remove_buffers $buffer
          puts [format "eco: removed %s, hold %.1f ps left" $buffer $left]
        }
      }
    }

    if {$round == 1 && $limit_faults} {
      repair_design -case_ports
    }
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin

    # Repair can remove buffers, so the locked cells are found again by name
    set kept {}
    foreach name $locked {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
      } else {
        lappend kept $inst
      }
    }
    detailed_placement
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins were added, resized or moved,
    # so that the router joins them again
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach name $reclaimed {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set touched $name $net
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    set top_layer [expr {$design eq "mce_bank" ? "M5" : "M7"}]
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer $top_layer \
      -output_drc $results/${eco_name}_drc.rpt \
      -verbose 1
    puts "eco: [route_markers $results/${eco_name}_drc.rpt] violations after detailed route"
    filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
    global_connect
    check_placement

    write_db $results/$eco_out.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$eco_out.spef
    read_spef $results/$eco_out.spef
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts "eco: [regexp -all -line {\(VIOLATED\)} $limits] slew, load or fanout violations left"

    # Repair once more on the extracted wires where the first round's own
    # buffers, timed on estimated wires, left a path short
    set setup [sta::worst_slack_cmd max]
    if {$setup >= 0 || $round == 2} break
    puts [format "eco: setup %.1f ps after round 1, repairing again on the extracted wires" [expr {$setup * 1e12}]]
    incr round
  }
}
report_stage $eco_name
