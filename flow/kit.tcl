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

# List the Liberty of one corner, with every cell flavour, the memories
# and, at the top, the partition's own view of that corner
proc corner_liberty {corner} {
  global platform design results
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_256x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  if {$design eq "sculpin_mce"} {
    lappend files [file dirname $results]/mce_bank/mce_bank_[string tolower $corner].lib
  }
  return $files
}

# Placement is timed at SS, 0.63 V, 100 C alone. The clock tree and routing
# stages load SS and FF together, and each partition view is written in a
# session of its own corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files [corner_liberty $corner]

# Partition abstract, for the top
if {$design eq "sculpin_mce"} {
  set bank_dir [file dirname $results]/mce_bank
  lappend macro_lefs $bank_dir/mce_bank.lef
}

set sdc_file $::env(SDC)

# Core clock period of the grade, which the grade's constraints file sets
if {![info exists ::env(GRADE_SDC)]} {
  error "kit: GRADE_SDC names no grade"
}
source $::env(GRADE_SDC)

# Read constraints, and stop on one that matches nothing
proc read_constraints {file} {
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints: $file names objects that the design lacks"
  }
}
