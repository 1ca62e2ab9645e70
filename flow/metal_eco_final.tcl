# Final stage of the metal-only ECO

source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/report.tcl

# Load both corners, as the final stage of a routed level does
set stage_corners {SS FF}
define_corners {*}$stage_corners
foreach stage_corner $stage_corners {
  foreach lib [corner_liberty $stage_corner] {
    read_liberty -corner $stage_corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/metal_eco_splice.def
read_constraints $sdc_file
source $platform/setRC.tcl
source $flow_dir/routing_layers.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

# Set the 1.3 dont_touch marks again, which the DEF does not carry
set handle [open $results/0_base_dont_touch.txt]
set marks 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal eco final: dont_touch $kind $name of the 1.3 top is missing"
  }
  $object setDoNotTouch 1
  incr marks
}
close $handle
puts "metal eco final: $marks dont_touch marks of the 1.3 top set again"

# Check the patch's connections in the spliced layout
source $results/patch.tcl
set connected {}
foreach triple $metal_eco_connect {
  lassign $triple inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net ne [$block findNet $net_name]} {
    error "metal eco final: $inst_name $pin is not on $net_name"
  }
  dict set connected "[[$iterm getInst] getName] $pin" 1
}
foreach pair $metal_eco_disconnect {
  lassign $pair inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {![dict exists $connected "[[$iterm getInst] getName] $pin"] && [$iterm getNet] ne "NULL"} {
    error "metal eco final: $inst_name $pin is still on [[$iterm getNet] getName]"
  }
}
puts "metal eco final: [llength $metal_eco_connect] connections of the patch in place"

# Check the spliced DEF against the 1.3 DEF before anything is written
if {[catch {exec python3 $flow_dir/../scripts/metal_eco_def.py compare --base $results/0_base.def \
    --final $results/metal_eco_splice.def --nets $results/metal_eco_nets.txt --lef $tech_lef \
    --report $results/metal_eco_splice_compare.txt 2>@1} output]} {
  puts $output
  error "metal eco final: the spliced DEF differs from the 1.3 DEF outside the touched nets"
}
puts [lindex [split [string trim $output] \n] end]

check_placement

# Count the router's violations over the whole layout
detailed_route -check_only -output_drc $results/metal_eco_final_drc.rpt -verbose 0
set violations [route_markers $results/metal_eco_final_drc.rpt]
puts "metal eco final: $violations router violations in the spliced layout"
if {$violations} {
  error "metal eco final: $violations router violations, listed in $results/metal_eco_final_drc.rpt"
}

# Give the database the 1.3 guides with the touched nets' new ones
read_guides $results/metal_eco_splice.guide

# Write the layout ahead of extraction, since extraction takes the router's
# patches off
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage metal_eco
