# Clock tree stage

set stage_in 6_place.odb
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scan_common.tcl
source $flow_dir/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that each clock gate takes its test enable from scan_en, through
# buffers and pairs of inverters only, and its enable from logic
set gates 0
set bad {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  for {set depth 0} {$depth < 20 && ![is_null $net] && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  if {[is_null $net] || [lmap bterm [$net getBTerms] {$bterm getName}] ne "scan_en" || $inverted} {
    lappend bad "[$inst getName] test enable not on scan_en"
  }
  set enable [[$inst findITerm ENA] getNet]
  set driven 0
  if {![is_null $enable]} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    lappend bad "[$inst getName] enable tied or open"
  }
}
puts "clock tree: $gates clock gates, [llength $bad] faults"
if {[llength $bad]} {
  puts [join $bad \n]
  error "clock tree: clock gates without their test enable"
}

# Take each partition's insertion delay from its views, midway between the
# shortest and longest clock tree path of its clock pin, read at a clock
# slew of 20 ps, near what the top's tree gives
set partition_delays {}
if {$design eq "sculpin_mce"} {
  set slew 20.0
  foreach stage_corner $stage_corners {
    set handle [open $bank_dir/mce_bank_[string tolower $stage_corner].lib]
    set text [read $handle]
    close $handle
    set paths {}
    foreach kind {min max} {
      set pattern [format {pin\("clk"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "clock tree: no $kind clock tree path in the partition's $stage_corner view"
      }
      set pattern [format {lu_table_template\(%s\)\s*.\s*variable_1 : \w+;\s*index_1\("([^"]+)"} $template]
      regexp $pattern $text -> index
      set index [split $index ,]
      set values [split $values ,]
      for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
      set x0 [lindex $index $i-1]
      set x1 [lindex $index $i]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      lappend paths [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mce_bank"} {
        dict set partition_delays [$inst getName] $stage_corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
      }
    }
  }
  puts "clock tree: partition insertion delays $partition_delays"
}

# Take the memories' clock pins off the clock while the tree is built. The
# builder would put them on a tree of their own, early against the flops,
# so they are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mce_bank"} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![is_null [$iterm getNet]]} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $memory_pins] memory clock pins held back"

# Estimate clock wires as M5, where the trunks go, not as the platform's
# average of the thin layers
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20

# Hang each memory on the register tree. Each clock pin gets a buffer of
# its own beside the memory, driven from the net above the leaf buffer
# nearest to it, so that the memory is clocked at the flops' depth. Put on a
# leaf net directly, the two pins' 50 fF slowed that leaf by 40 ps and its
# slew passed 140 ps.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF)} $cell] && $net ni $leaves} {
      lappend leaves $net
    }
  }
}
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_clocks {}
foreach iterm $memory_pins {
  dict lappend memory_clocks [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $memory_clocks {
  lassign [centre_of [[lindex $iterms 0] getBBox]] x y
  set best ""
  set best_distance Inf
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre_of [[$driver getInst] getBBox]] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set parent [[$best findITerm A] getNet]

  # Stand the buffers 3 um out from the pin edge, on the logic side
  lassign [centre_of [[$block findInst $name] getBBox]] mx my
  set side [expr {$x < $mx ? -3.0 : 3.0}]
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] px py
    set buffer [odb::dbInst_create $block $clock_buffer memory_clock_$index]
    $buffer setLocation [expr {round(($px + $side) * $dbu)}] [expr {round($py * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block memory_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock tree: %s/%s on %s from %s, leaf %s %.1f um away" $name \
      [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] [$best getName] $best_distance]
    incr index
  }
}
global_connect
detailed_placement

# Read the constraints again, since port budgets now count from the
# registers' mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_latency -digits 1
report_port_registers clk $partition_delays

# Delay the register port's tree to the core clock's mean arrival at SS.
# In scan shift one tester clock drives clk and reg_clk with aligned
# edges, and the chains and the request handshake cross between them
# there. A tree half as deep as the core's missed hold there by 85 ps.
if {[llength [get_ports -quiet reg_clk]]} {
  set target [mean_arrival clk SS]
  set root [[$block findBTerm reg_clk] getNet]
  for {set count 0} {$count < 30} {incr count} {
    set gap [expr {$target - [mean_arrival reg_clk SS]}]
    if {$gap < 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root getName] \
      -buffer_name register_clock_delay -net_name register_clock_delay_net
    estimate_parasitics -placement
  }
  puts [format "clock tree: reg_clk delayed by %d buffers, %.1f ps from the mean of clk at SS, %.1f ps at FF" \
    $count $gap [expr {[mean_arrival clk FF] - [mean_arrival reg_clk FF]}]]
}
report_stage clock_tree_built

# Repair setup at SS and hold at both corners, with margin for the wires
# still to come and for flat timing across the partitions
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_clock_skew -digits 1
report_port_registers clk $partition_delays
report_stage clock_tree
write_db $results/7_cts.odb
