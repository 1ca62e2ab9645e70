# Setup endpoints near the core period

# The kit reads the core period from the grade's constraints file, so give
# it 1.4's grade when the caller names none
if {![info exists ::env(GRADE_SDC)]} {
  set ::env(GRADE_SDC) [file join [file dirname [info script]] .. constraints grade_900.sdc]
}
source [file join [file dirname [info script]] .. flow kit.tcl]
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) != $::core_period} {
  error "gap: CORE_PERIOD is $::env(CORE_PERIOD) ps, but $::env(GRADE_SDC) sets $::core_period ps"
}
set level $::env(LEVEL)
set mode $::env(MODE)
set threshold $::env(THRESHOLD_PS)
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/final.spef"}]

# Check that the level matches the design
set level_designs {partition mce_bank top sculpin_mce flat sculpin_mce}
if {![dict exists $level_designs $level] || [dict get $level_designs $level] ne $design} {
  error "gap: LEVEL $level cannot time DESIGN $design"
}

# Read the flat design: every cell view but the partition's own, the
# netlists, and each partition's parasitics under its instance
if {$level eq "flat"} {
  foreach lib $liberty_files {
    if {![string match */mce_bank_*.lib $lib]} {
      read_liberty $lib
    }
  }
  read_verilog [file dirname $results]/mce_bank/final.v
  read_verilog $results/final.v
  link_design $design
  read_spef $parasitics
  set partitions [lsort [lmap inst [get_cells -filter "ref_name == mce_bank" *] {get_full_name $inst}]]
  foreach partition $partitions {
    read_spef -path $partition [file dirname $results]/mce_bank/final.spef
  }
  puts "gap: $design flat with [llength $partitions] partitions $partitions"
}

# Read one level, the top with the partition's view of the corner
if {$level ne "flat"} {
  define_corners $corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty -corner $corner $lib
  }
  read_verilog $results/final.v
  link_design $design
  read_spef $parasitics
  puts "gap: $design level with parasitics $parasitics"
}

# Read the constraints. The flat design takes a copy whose port budgets
# were already resolved on the level with its views.
set ::clock_tree_built 1
puts "gap: reading $sdc_file"
read_sdc $sdc_file
puts "gap: read $sdc_file with [llength [all_clocks]] clocks"
set_propagated_clock [all_clocks]

# Keep the doubled derate of the register files, which the flat top's
# constraints do not name
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# Stop when the constraints give clk another period than the grade, as a
# flat copy resolved for the other grade would, since every figure below
# counts from it
set period [get_property [get_clocks clk] period]
if {abs($period - $::core_period) > 0.01} {
  error "gap: $sdc_file gives clk a period of $period ps, but $::env(GRADE_SDC) sets $::core_period ps"
}
puts [format "gap: clk period %.1f ps" $period]

# Time recovery and clock gating checks as the sign-off command does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst setup and hold
foreach side {max min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e9} {
    set worst none
  } else {
    set worst [format %.2f $worst]
  }
  puts [format "gap: %s %s %s %-5s worst %s ps" $level $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}

# Collect the worst path into each endpoint under the threshold, over
# every path group
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $threshold]
set rows {}
foreach end $ends {
  set endpoint [get_full_name [$end pin]]
  set slack [get_property $end slack]
  if {[dict exists $rows $endpoint] && [lindex [dict get $rows $endpoint] 0] <= $slack} {
    continue
  }

  # Name the group as the timer does
  set role [$end check_role]
  set capture [$end target_clk]
  if {[$end is_path_delay]} {
    set group "path delay"
  } elseif {[$end is_gated_clock]} {
    set group "gated clock"
  } elseif {$role in {recovery removal}} {
    set group asynchronous
  } else {
    set group [get_full_name $capture]
  }

  # Read the launching edge from the path's tag, and the capturing one from
  # the target edge
  set launch_clock none
  set launch_edge none
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> name mark]} {
    set launch_clock $name
    set launch_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  }
  set capture_clock none
  set capture_edge none
  if {$capture ne "NULL"} {
    set capture_clock [get_full_name $capture]
    set capture_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  }

  # Give the bound of a max delay path, which counts from no clock edge
  set bound none
  if {[$end is_path_delay]} {
    set bound [format %.1f [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]]
  }

  dict set rows $endpoint [list $slack [$end pin] [get_property $end startpoint] $group \
    $launch_clock $launch_edge $capture_clock $capture_edge $role $bound]
}

# Find the worst setup slack at the outputs or at the data inputs of one
# register or memory, which tells whether its clock could move
proc worst_at {direction pin} {
  if {[$pin is_top_level_port]} {
    return none
  }
  set worst none
  foreach other [get_pins -of_objects [$pin instance] -filter "direction == $direction"] {
    if {$direction eq "input" && [sta::is_clock $other]} {
      continue
    }
    set slack [get_property $other slack_max]
    if {abs($slack) < 1e9 && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.2f $worst]
  }
  return $worst
}

# Write the endpoints, worst first, each with the worst slack downstream of
# its register and upstream of the launching one
set channel [open $::env(OUT).part w]
puts $channel [join {level mode corner endpoint slack_ps startpoint group launch_clock launch_edge
  capture_clock capture_edge check bound_ps period_ps downstream_ps upstream_ps} \t]
foreach {endpoint row} [lsort -stride 2 -real -index {1 0} $rows] {
  lassign $row slack end_pin start_pin group launch_clock launch_edge capture_clock capture_edge role bound
  set downstream [worst_at output $end_pin]
  set upstream [worst_at input $start_pin]
  puts $channel [join [list $level $mode $corner $endpoint [format %.2f $slack] [get_full_name $start_pin] $group \
    $launch_clock $launch_edge $capture_clock $capture_edge $role $bound [format %.1f $period] \
    $downstream $upstream] \t]
}
close $channel
file rename -force $::env(OUT).part $::env(OUT)
puts "gap: [dict size $rows] endpoints under $threshold ps written to $::env(OUT)"

# Write the worst path into each of them with its clock paths expanded
report_checks -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $threshold \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $::env(PATHS).part
file rename -force $::env(PATHS).part $::env(PATHS)
puts "gap: paths written to $::env(PATHS)"
