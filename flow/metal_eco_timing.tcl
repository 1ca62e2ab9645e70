# Timing of the metal-only change: path groups and the touched nets

source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)

# Read one corner, with the partition's views
define_corners $corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty -corner $corner $lib
}
read_verilog $results/final.v
link_design $design
read_spef $results/final.spef
set ::clock_tree_built 1
puts "group timing: reading $sdc_file"
read_sdc $sdc_file
puts "group timing: read $sdc_file"
set_propagated_clock [all_clocks]

# Report the worst setup and hold of each path group
foreach side {max min} {
  set worst [worst_slack -$side]
  puts [format "group timing: %s %s %s all %s ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {abs($worst) > 1e9 ? "none" : [format %.1f $worst]}]]
  foreach clock {clk reg_clk tck} {
    set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
    set slack none
    foreach path $paths {
      set slack [format %.1f [get_property $path slack]]
    }
    puts [format "group timing: %s %s %s %s %s ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $clock $slack]
  }
}

# Report the capacitance and the worst slew of each touched net that this
# netlist holds
package require json
set handle [open $::env(METAL_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
foreach name [dict get $patch touched_nets] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "group timing: net $name absent"
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  with_output_to_variable report "report_net -digits 2 {$name}"
  if {![regexp {Total capacitance: *(?:[0-9.]+-)?([0-9.]+)} $report -> capacitance]} {
    error "group timing: no capacitance reported for net $name"
  }
  puts [format "group timing: %s %s net %s slew %.1f ps capacitance %.2f fF" $mode $corner $name $worst $capacitance]
}
