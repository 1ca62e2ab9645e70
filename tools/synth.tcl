# Synthesis of one level

# Take the level, output folder, constraints, memories, black boxes, their views, threads and sources
lassign $argv top out sdc macros blackboxes views threads
set sources [lrange $argv 7 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $threads

# Read the SS libraries, RVT before LVT and the memories last
puts "synth $top: reading libraries"
set vts {RVT LVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    lappend vts SLVT
}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $views {
    read_liberty $view
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells that the layout adds or cannot use
# The x1p and xp sizes have poor pin access on ASAP7, and scan flops are swapped in after the
# floorplan. DFFHQx4 and DFFLQx4 have no scan twin, so a flop mapped to them would stay unscanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Keep every register of the text under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
puts "synth $top: reading [llength $sources] source files"
set options {}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$sources
if {![info exists ::env(GRADE_SDC)]} {
    error "synth $top: GRADE_SDC names no grade"
}
source $::env(GRADE_SDC)
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
puts "synth $top: mapping"
synthesize -stages $out/stages

# Write the netlist
write_netlist $out/netlist.v

# Report
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

# Count cells by threshold flavour
set counts [dict create R 0 L 0 SL 0 other 0]
set macro_count 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
    } elseif {$name in $macros || $name in $blackboxes} {
        incr macro_count
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells $total"
puts $summary "rvt [dict get $counts R]"
puts $summary "lvt [dict get $counts L]"
puts $summary "slvt [dict get $counts SL]"
puts $summary "slvt_pct [format %.1f [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]]"
puts $summary "macros $macro_count"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "registers [llength [all_registers]]"

# These slacks leave high-fanout nets unbuffered; the layout estimate is in the log
puts $summary "wns_unbuffered_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_unbuffered_ps [format %.1f [total_negative_slack -max]]"
close $summary
puts "synth $top: [format %d $total] cells, [dict get $counts SL] SLVT, $macro_count macros"
