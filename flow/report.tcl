# Stage report

# Print slack by corner, area and the worst paths, and one summary line
# that the run records quote
proc report_stage {stage} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set worst [tcl::mathfunc::min {*}[regexp -all -inline -- {-?\d+\.\d+} $text]]
      dict set slack $corner $side $worst
      puts "$stage: $corner [expr {$side eq "max" ? "setup" : "hold"}] worst slack $worst"
    }
  }
  with_output_to_variable text {report_tns -digits 1}
  regexp -- {-?\d+\.\d+} $text tns
  report_design_area

  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set setup [tcl::mathfunc::min {*}[lmap corner $corners {dict get $slack $corner max}]]
  set hold [tcl::mathfunc::min {*}[lmap corner $corners {dict get $slack $corner min}]]
  puts [format "summary: %s wns_ps %.1f tns_ps %s hold_ps %.1f area_um2 %.1f cells %d" \
    $stage $setup $tns $hold $area $cells]

  report_checks -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -path_delay min -format end -group_path_count 10 -digits 1
  report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout capacitance slew}
}

# Take a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Collect the arrival of a clock at each register that it clocks on the
# rising edge. Macros, clock gates and lockup latches are no sinks.
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [[$pin instance] cell]]
    if {[string match DLL* $cell] || [string match ICG* $cell] || [get_property [$pin instance] is_macro]} continue
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      dict set times [get_full_name [$pin instance]] $time
    }
  }
  return $times
}

proc mean_arrival {clock corner} {
  set times [dict values [register_arrivals $clock $corner]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Print how far the registers on port paths are clocked from the mean of
# all registers, at each corner. A partition counts at its clock pin plus
# the insertion delay of its view.
proc report_port_registers {clock {insertion {}}} {
  set ports {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    dict set ports [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set ports [get_full_name [$pin instance]] 1
  }
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set times [register_arrivals $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set offsets {}
    dict for {name time} $times {
      if {[dict exists $ports $name]} {
        lappend offsets [list [expr {$time - $mean}] $name]
      }
    }
    dict for {name delays} $insertion {
      set time [expr {[clock_arrival [get_pins $name/$clock] $corner] + [dict get $delays $corner]}]
      lappend offsets [list [expr {$time - $mean}] $name]
    }
    set offsets [lsort -real -index 0 $offsets]
    puts [format "port registers %s: %d registers, mean %.1f ps, %d on ports from %+.1f (%s) to %+.1f (%s)" \
      $corner [dict size $times] $mean [llength $offsets] {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  }
}

# Count the markers that detailed routing left in its report
proc route_markers {report} {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}
