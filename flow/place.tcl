# Placement stage

set stage_in 5_stitch.odb
source [file join [file dirname [info script]] open.tcl]

# Give every switching port a buffer of its own, then buffer scan enable,
# test mode, the new chain nets and long wires. Test mode and scan enable
# stand under case analysis, which repair leaves alone unless told.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

# Stop on a supply pin left off its net, or a grid that misses a cell
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "placement: $open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on an endpoint that no constraint reaches. Ports under a false path
# are left out on purpose, and an end held only by a max delay (a reset
# synchronizer's first stage) counts as constrained.
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
write_sdc $results/place.sdc
set handle [open $results/place.sdc]
set commands [string map [list "\\\n" ""] [read $handle]]
close $handle
set false_ends {}
foreach command [split $commands \n] {
  if {[regexp {^set_false_path\s+-to\s+(.*)$} $command -> objects]} {
    foreach {match name} [regexp -all -inline {get_(?:ports|pins) \{([^\}]+)\}} $objects] {
      lappend false_ends $name
    }
  }
}
set open_ends {}
foreach end [lrange [split [string trim $unconstrained] \n] 1 end] {
  set end [string trim $end]
  if {$end in $false_ends} {
    continue
  }
  set object [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
  with_output_to_variable path {report_checks -to $object -format end}
  if {![regexp {MET|VIOLATED} $path]} {
    lappend open_ends $end
  }
}
if {[llength $open_ends]} {
  puts [join $open_ends \n]
  error "placement: [llength $open_ends] unconstrained endpoints"
}

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay max -path_group clk -group_path_count 3 -digits 1 -fields {fanout}
report_checks -path_delay min -format end -group_path_count 5 -digits 1

write_db $results/6_place.odb
write_def $results/6_place.def
write_verilog $results/6_place.v
