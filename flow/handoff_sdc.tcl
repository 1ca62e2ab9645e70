# Stand-alone hand-off constraints

source [file join [file dirname [info script]] kit.tcl]
set mode $::env(MODE)
set out_file $::env(OUT)

# Load the routed netlist at both sign-off corners, or at the one corner that
# CORNER names, as the sign-off command times a corner a session
set pick_corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {SS FF}}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$pick_corners
foreach pick_corner $pick_corners {
  foreach lib [corner_liberty $pick_corner] {
    read_liberty -corner $pick_corner $lib
  }
}
read_verilog $results/final.v
link_design $design
foreach pick_corner $pick_corners {
  read_spef -corner $pick_corner $results/final.spef
}

# Read the committed constraints, which place each port budget at the mean
# clock arrival of the routed tree. They are read at the top level, so that
# the helper that they source stays callable.
set ::clock_tree_built 1
puts "sdc: reading $sdc_file"
read_sdc $sdc_file
puts "sdc: read $sdc_file"
set_propagated_clock [all_clocks]

# Resolve each budget reference once more, now that every clock is defined.
# With both corners loaded the helper names the register nearest the mean at
# both of them.
if {[info commands ::at_mean_arrival] eq ""} {
  error "sdc: $sdc_file defined no at_mean_arrival"
}
set sdc_text [read [set channel [open $sdc_file]]]
close $channel
set references {}
foreach {line name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $sdc_text] {
  set words [at_mean_arrival $clock]
  set reference "-clock $clock"
  if {[dict exists $words -reference_pin]} {
    set pin [get_full_name [dict get $words -reference_pin]]
    append reference " -reference_pin \[get_pins {$pin}\]"
  }
  dict set references $name $reference
  puts "sdc: $mode $name = $reference"
}
if {![dict size $references]} {
  error "sdc: $sdc_file has no clock reference to resolve"
}

# Work out the grade's figures that the constraints compute, in their order
set figures [dict create ::core_period $::core_period]
foreach {line name expression} [regexp -all -inline -line {^set (\w+) (?:\[expr \{(.*)\}\]|\d+)$} $sdc_text] {
  if {$expression eq ""} {
    set expression [lindex $line 2]
  }
  dict for {figure value} $figures {
    regsub -all "\\$$figure\\M" $expression $value expression
  }
  if {[catch {expr $expression} value] || ![string is integer -strict $value]} {
    error "sdc: $sdc_file computes $name from what is not a whole number of ps: $line"
  }
  dict set figures $name $value
  puts "sdc: $mode $name = $value"
}

# Write the constraints with every reference and figure spelt out and no helper sourced
set lines {}
lappend lines "# $design $mode mode, hand-off constraints"
lappend lines "# Written by flow/handoff_sdc.tcl from $sdc_file on the routed layout. Each port"
lappend lines "# budget counts from the clock arrival at the named register, which lies"
set pick_words [expr {[llength $pick_corners] > 1 ? "the [join $pick_corners { and }] corners" : "the $pick_corners corner"}]
lappend lines "# nearest the mean arrival of its clock at $pick_words."
lappend lines ""
foreach line [split [string trimright $sdc_text \n] \n] {
  if {[regexp {^source } $line] || [regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]
      || [regexp {^set \w+ (\[expr \{.*\}\]|\d+)$} $line]} {
    continue
  }
  dict for {figure value} $figures {
    regsub -all "\\$$figure\\M" $line $value line
  }
  dict for {name reference} $references {
    set line [string map [list "{*}\$$name " "$reference "] $line]
  }
  if {[regexp {at_mean_arrival|\{\*\}|^source |\$::} $line]} {
    error "sdc: $sdc_file keeps a line that cannot be resolved: $line"
  }
  lappend lines $line
}
lappend lines ""
lappend lines "# The layout is routed with its clock tree in place"
lappend lines "set_propagated_clock \[all_clocks\]"
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "sdc: wrote $out_file with [dict size $references] clock references"
