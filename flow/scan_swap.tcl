# Scan flop swap

set stage_in 2_grid.odb
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_clocks {clk reg_clk}

# Swap every rising-edge flop of a scanned clock for its scan twin. Flops
# with an asynchronous set or reset have no twin in the kit and stay out,
# and so does the test access port, which runs on tck.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match DFF* $cell]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    lappend kept [list [$inst getName] $cell "no scan twin"]
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    lappend kept [list [$inst getName] $cell "clocked by $clock"]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {![is_null $group]} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    if {![is_null $net]} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] left out"
set report [open $results/scan_excluded.txt w]
foreach entry $kept {
  puts $report [join $entry \t]
}
close $report

report_design_area
write_db $results/3_scan.odb
