# Scan chain stitch

set stage_in 4_gplace.odb
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Split a list of {name x y} into 2^levels groups of equal size, halving
# along the longer side of each group
proc bisect {flops levels} {
  if {$levels == 0} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] [expr {$levels - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$levels - 1}]]
}

# Order a group by nearest neighbour from a start point
proc walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop name x y
  }
  return $order
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {[is_null $net]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Insert a transparent-low latch clocked with the launching flop, so that
# a later clock at the capture side cannot take the same edge's data
proc add_lockup {name data_net clock_net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $latch
}

# Remove a net's driving cell once nothing reads it
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && ![is_null [$other getNet]]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
}

# A flop that a reset pin or a flop of another clock reaches within a few
# gates (a synchronous reset or test bypass may sit between) is a
# synchronizer's first stage, and must not end a chain
set async_ports [expr {$design eq "sculpin_mce" ? {rst_n reg_rst_n trst_n} : {}}]
proc first_stage {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set inputs {}
    foreach net $nets {
      if {[is_null $net]} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::async_ports} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          if {[clock_root [$driver findITerm CLK]] ne $domain} {
            return 1
          }
        } elseif {![$master isBlock] && ![$master isSequential]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend inputs [$input getNet]
            }
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# Collect the scan flops with place and clock
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  lappend flops [list [$inst getName] $x $y]
  dict set domain_of [$inst getName] [clock_root [$inst findITerm CLK]]
}
puts "scan stitch: [llength $flops] scan flops"

# Name the ends of each segment and group the flops by place
set groups {}
set sets {}
if {$design eq "mce_bank"} {
  lappend groups [bisect $flops 3]
  set bank_segments {}
  for {set k 0} {$k < 8} {incr k} {
    set in_bterm [$block findBTerm "scan_in\[$k\]"]
    set exit [$block findBTerm "scan_out\[$k\]"]
    lappend bank_segments [list $k $in_bterm port $exit [centre_of [$in_bterm getBBox]] [centre_of [$exit getBBox]]]
  }
  lappend sets $bank_segments
} else {
  # Four equal columns, one over each partition, then eight segments each
  set by_x [lsort -real -index 1 $flops]
  set quarter [expr {[llength $by_x] / 4.0}]
  for {set b 0} {$b < 4} {incr b} {
    set first [expr {round($b * $quarter)}]
    set last [expr {round(($b + 1) * $quarter) - 1}]
    lappend groups [bisect [lrange $by_x $first $last] 3]
    set bank [$block findInst u_bank$b]
    set bank_segments {}
    for {set k 0} {$k < 8} {incr k} {
      set n [expr {8 * $b + $k}]
      set in_bterm [$block findBTerm "scan_in\[$n\]"]
      set exit [$bank findITerm "scan_in\[$k\]"]
      lappend bank_segments [list $n $in_bterm pin $exit [centre_of [$in_bterm getBBox]] [centre_of [$exit getBBox]]]
    }
    lappend sets $bank_segments
  }
}

# Move a clock's flops out of a group where all of them are synchronizer
# first stages, into the group with the most flops of that clock that are
# not. Such a run cannot end on another flop, and its first stage would
# then feed the lockup latch or exit that follows the run.
proc synchronizer_stage {flop} {
  string match *first_stage* [lindex $flop 0]
}
proc domain_members {group domain} {
  lmap flop $group {
    if {[dict get $::domain_of [lindex $flop 0]] ne $domain} continue
    set flop
  }
}
set moved {}
for {set set_index 0} {$set_index < [llength $groups]} {incr set_index} {
  for {set g 0} {$g < [llength [lindex $groups $set_index]]} {incr g} {
    set group [lindex $groups $set_index $g]
    foreach domain [lsort -unique [lmap flop $group {dict get $domain_of [lindex $flop 0]}]] {
      set members [domain_members $group $domain]
      set stages [lmap flop $members {
        if {![synchronizer_stage $flop]} continue
        set flop
      }]
      if {[llength $stages] < [llength $members]} continue

      # Look through every group, since the clock may live in another column
      set best {}
      set best_count 0
      for {set other_set 0} {$other_set < [llength $groups]} {incr other_set} {
        for {set other 0} {$other < [llength [lindex $groups $other_set]]} {incr other} {
          if {$other_set == $set_index && $other == $g} continue
          set count [llength [lmap flop [domain_members [lindex $groups $other_set $other] $domain] {
            if {[synchronizer_stage $flop]} continue
            set flop
          }]]
          if {$count > $best_count} {
            set best [list $other_set $other]
            set best_count $count
          }
        }
      }
      if {![llength $best]} {
        error "scan stitch: every flop of $domain is a synchronizer's first stage"
      }
      set group [lmap flop $group {
        if {$flop in $members} continue
        set flop
      }]
      lset groups {*}$best [concat [lindex $groups {*}$best] $members]
      lappend moved {*}[lmap flop $members {lindex $flop 0}]
    }
    lset groups $set_index $g $group
  }
}
puts "scan stitch: [llength $moved] lone first stages moved to another segment [lrange $moved 0 3]"

# Stitch each segment from its input pin to its exit
set progress {}
set map [open $results/scan_segments.txt w]
puts $map "# segment\tbit\tinstance\tcell\tclock\tinverts"
set lockups 0
foreach segment_set $sets group_set $groups {
  # Match groups to segments west to east
  set ranked_groups [lsort -real -index 0 [lmap group $group_set {
    set xs [lmap flop $group {lindex $flop 1}]
    list [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}] $group
  }]]
  set ranked_segments [lsort -real -index 0 [lmap segment $segment_set {
    list [expr {([lindex $segment 4 0] + [lindex $segment 5 0]) / 2}] $segment
  }]]
  foreach ranked_group $ranked_groups ranked_segment $ranked_segments {
    set group [lindex $ranked_group 1]
    lassign [lindex $ranked_segment 1] index in_bterm exit_kind exit in_place exit_place

    # Keep flops of one clock together, each clock walked from the input.
    # The core clock comes last, so that a segment enters its partition
    # from the partition's own clock. The clock change then lies inside the
    # top, behind a scan mux that the functional modes hold.
    set order {}
    lassign $in_place x y
    set domains [lsort -unique [lmap flop $group {dict get $domain_of [lindex $flop 0]}]]
    set domains [concat [lsearch -all -inline -not -exact $domains clk] [lsearch -all -inline -exact $domains clk]]

    # Where the folder asks for it, enter a segment that also holds flops of
    # another clock through the core clock flop nearest its input. The input
    # is timed against clk, and a flop of another clock at the far end of the
    # die would get one core period from the pin, while a clk flop gets its
    # own clock's latency too.
    if {[info exists ::env(SCAN_ENTRY_CLK)] && [llength $domains] > 1 && "clk" in $domains} {
      set entries [lmap flop [domain_members $group clk] {
        if {[synchronizer_stage $flop]} continue
        set flop
      }]
      if {[llength $entries]} {
        set entry [lindex [walk $entries $x $y] 0]
        lappend order $entry
        set group [lsearch -all -inline -not -exact $group $entry]
        lassign $entry name x y
      }
    }
    foreach domain $domains {
      set members [lmap flop $group {
        if {[dict get $domain_of [lindex $flop 0]] ne $domain} continue
        set flop
      }]
      set walked [walk $members $x $y]

      # Move a synchronizer's first stage away from the end of each clock's
      # run, where the chain leaves it for a lockup latch or the exit
      set last [llength $walked]
      while {$last > 1} {
        incr last -1
        set name [lindex $walked $last 0]
        if {![first_stage [$block findInst $name] $domain]} {
          break
        }
      }

      # Where every flop that the walk saw looks like a first stage, end on
      # one that is no synchronizer's own first stage: the crossing check
      # holds only those to a single load
      if {$last < [llength $walked] && [first_stage [$block findInst [lindex $walked $last 0]] $domain]} {
        for {set position [expr {[llength $walked] - 1}]} {$position >= 0} {incr position -1} {
          if {![string match *first_stage* [lindex $walked $position 0]]} {
            set last $position
            break
          }
        }
      }
      if {$last < [llength $walked] - 1} {
        set walked [concat [lreplace $walked $last $last] [list [lindex $walked $last]]]
      }
      lassign [lindex $walked end] name x y
      lappend order {*}$walked
    }

    set data [$in_bterm getNet]
    if {[is_null $data]} {
      set data [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $data
    }
    set previous ""
    set bit 0
    foreach flop $order {
      set name [lindex $flop 0]
      set inst [$block findInst $name]
      set domain [dict get $domain_of $name]
      if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $domain} {
        set latch [add_lockup scan_lockup_${index}_$lockups $data \
          [[$previous findITerm CLK] getNet] [$previous getLocation]]
        puts $map [join [list $index - [$latch getName] DLLx1_ASAP7_75t_R [dict get $domain_of [$previous getName]] 0] \t]
        set data [[$latch findITerm Q] getNet]
        incr lockups
      }
      [$inst findITerm SI] connect $data
      puts $map [join [list $index $bit [string map {\\ {}} $name] [[$inst getMaster] getName] $domain 1] \t]
      set data [net_of [$inst findITerm QN] ${name}_qn]
      set previous $inst
      incr bit
    }

    # Leave each segment through a lockup latch
    set latch [add_lockup scan_lockup_${index}_exit $data \
      [[$previous findITerm CLK] getNet] [$previous getLocation]]
    puts $map [join [list $index - [$latch getName] DLLx1_ASAP7_75t_R [dict get $domain_of [$previous getName]] 0] \t]
    incr lockups
    set out [[$latch findITerm Q] getNet]
    set old [$exit getNet]
    if {$exit_kind eq "port"} {
      # Drive the output port's own net
      drop_drivers $old
      [$latch findITerm Q] disconnect
      odb::dbNet_destroy $out
      [$latch findITerm Q] connect $old
    } else {
      if {![is_null $old]} {
        $exit disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
          drop_drivers $old
        }
      }
      $exit connect $out
    }
    lappend progress [list $index "segment $index: $bit flops, from [$in_bterm getName] to [$exit getName]"]
  }
}
close $map
foreach line [lsort -integer -index 0 $progress] {
  puts [lindex $line 1]
}
puts "scan stitch: $lockups lockup latches"

# Join each partition's segment exit to its chain output, and write the
# whole chains with the partition's own segments
if {$design eq "sculpin_mce"} {
  for {set n 0} {$n < 32} {incr n} {
    set b [expr {$n / 8}]
    set k [expr {$n % 8}]
    set bank_exit [[$block findInst u_bank$b] findITerm "scan_out\[$k\]"]
    set port_net [[$block findBTerm "scan_out\[$n\]"] getNet]
    if {[$bank_exit getNet] eq $port_net} {
      continue
    }
    drop_drivers $port_net
    set old [$bank_exit getNet]
    if {![is_null $old]} {
      $bank_exit disconnect
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    $bank_exit connect $port_net
  }

  set rows {}
  foreach file [list $results/scan_segments.txt $bank_dir/scan_segments.txt] prefix {"" u_bank} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      dict lappend rows [expr {$prefix eq "" ? "top" : "bank"}] [split $line \t]
    }
    close $handle
  }
  set chains [open $results/scan_chains.txt w]
  puts $chains "# chain\tbit\tinstance\tcell\tclock\tinverts"
  for {set n 0} {$n < 32} {incr n} {
    set b [expr {$n / 8}]
    set bit 0
    foreach part {top bank} segment [list $n [expr {$n % 8}]] {
      foreach row [dict get $rows $part] {
        lassign $row index position name cell clock inverts
        if {$index != $segment} continue
        if {$part eq "bank"} {
          set name u_bank$b/$name
        }
        set place [expr {$position eq "-" ? "-" : $bit}]
        puts $chains "$n\t$place\t$name\t$cell\t$clock\t$inverts"
        if {$position ne "-"} {
          incr bit
        }
      }
    }
    puts "chain $n: $bit flops"
  }
  close $chains
}
global_connect
write_db $results/5_stitch.odb
