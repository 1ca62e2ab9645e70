# Target check procedures

set level $::env(LEVEL)
set database $::env(CHECK_DB)
set summary_file $::env(SUMMARY)
set partition_master mce_bank

read_db $database
set block [ord::get_db_block]
puts "check: $level from $database"

proc is_null {object} {
  expr {$object eq "NULL" || $object eq ""}
}

# Taps, fill, decaps and antenna diodes are placed by area rules, not by
# the logic, so they count neither as cells nor as cell area
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Count the hardened partitions placed in this level
proc partition_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      incr count
    }
  }
  return $count
}

# Keep a level's figures for the level above
proc write_summary {values} {
  file mkdir [file dirname $::summary_file]
  set handle [open $::summary_file w]
  dict for {key value} $values {
    puts $handle "$key $value"
  }
  close $handle
}

proc read_summary {file} {
  set handle [open $file]
  set values {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $handle
  return $values
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Print the verdict and stop with an error on a breach
proc judge {what ok detail} {
  puts [format "check %-20s %s  %s" $what [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::breaches
  }
}
set breaches 0

proc finish {} {
  if {$::breaches} {
    puts "check: $::level failed"
    exit 1
  }
  puts "check: $::level passed"
}
