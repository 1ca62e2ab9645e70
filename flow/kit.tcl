# ASAP7 views

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set results $::env(RESULTS)
set flow_dir [file dirname [info script]]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_256x64} {
  lappend macro_lefs $platform/lef/$macro.lef
}

# One corner a session: placement is timed at SS, 0.63 V, 100 C, and the
# partition's typical and fast views are written in sessions of their own
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_256x64} {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}

# Partition abstract, for the top
if {$design eq "sculpin_mce"} {
  set bank_dir [file dirname $results]/mce_bank
  lappend macro_lefs $bank_dir/mce_bank.lef
  lappend liberty_files $bank_dir/mce_bank_[string tolower $corner].lib
}

set sdc_file $::env(SDC)

# Read constraints, and stop on one that matches nothing
proc read_constraints {file} {
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints: $file names objects that the design lacks"
  }
}
