# Scan chain lengths

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 2.0

# Find what a scan net feeds next, looking through buffers and inverters
# that repair may have put on it: a scan flop's SI, a lockup latch, a
# partition's scan input or a scan output port
proc next_elements {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[is_null $net] || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition [$inst getName] $pin]
        }
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk one segment from a net to the partition pin or port that ends it
proc walk {net start} {
  set flops 0
  set latches 0
  while {1} {
    set found [next_elements $net]
    if {[llength $found] != 1} {
      error "check: the chain from $start splits or stops after $flops flops ([llength $found] successors)"
    }
    lassign [lindex $found 0] kind object pin
    switch $kind {
      flop {
        incr flops
        dict set ::chained [$object getName] 1
        set net [output_net $object]
      }
      latch {
        incr latches
        set net [output_net $object]
      }
      default {
        return [list $flops $latches $kind $object $pin]
      }
    }
    if {$flops > $::instance_count} {
      error "check: the chain from $start runs in a loop"
    }
  }
}

set instance_count [llength [$block getInsts]]
set chained {}
set lengths {}
set summary {}
if {![info exists ::env(PARTITION_SUMMARY)]} {
  # Trace each segment of the partition to its own scan output
  for {set k 0} {$k < 8} {incr k} {
    set start [$block findBTerm "scan_in\[$k\]"]
    lassign [walk [$start getNet] [$start getName]] flops latches kind object
    if {$kind ne "port" || $object ne "scan_out\[$k\]"} {
      error "check: segment $k ends at $kind $object"
    }
    puts "check: segment $k  $flops flops  $latches lockup latches"
    dict set summary segment_$k $flops
    lappend lengths $flops
  }
} else {
  # Trace each chain into its partition and out again
  set partition [read_summary $::env(PARTITION_SUMMARY)]
  for {set n 0} {$n < 32} {incr n} {
    set bank u_bank[expr {$n / 8}]
    set segment [expr {$n % 8}]
    set start [$block findBTerm "scan_in\[$n\]"]
    lassign [walk [$start getNet] [$start getName]] top_flops top_latches kind object pin
    if {$kind ne "partition" || $object ne $bank || $pin ne "scan_in\[$segment\]"} {
      error "check: chain $n enters $kind $object $pin, not $bank scan_in\[$segment\]"
    }
    set exit [[$block findInst $bank] findITerm "scan_out\[$segment\]"]
    lassign [walk [$exit getNet] "$bank/scan_out\[$segment\]"] tail_flops tail_latches kind object
    if {$kind ne "port" || $object ne "scan_out\[$n\]"} {
      error "check: chain $n leaves $bank to $kind $object, not scan_out\[$n\]"
    }
    set bank_flops [dict get $partition segment_$segment]
    set flops [expr {$top_flops + $bank_flops + $tail_flops}]
    puts "check: chain $n  $flops flops ($top_flops at the top, $bank_flops in $bank, $tail_flops after it)"
    lappend lengths $flops
  }
}

# Every scan flop of this level must sit on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
    if {$loose <= 5} {
      puts "check: [$inst getName] is on no chain"
    }
  }
}
judge "chained $level" [expr {$loose == 0}] "$loose scan flops on no chain"

write_summary $summary
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}]
if {[info exists ::env(PARTITION_SUMMARY)]} {
  figure scan_chain_min $shortest
  figure scan_chain_max $longest
  figure scan_chain_spread_pct [format %.2f $spread]
  judge "chain lengths" [expr {$shortest > 0 && $spread <= $limit_pct}] \
    [format "32 chains of %d to %d flops, %.2f%% apart (at most %.0f%%)" $shortest $longest $spread $limit_pct]
} else {
  figure scan_segment_spread_pct_$level [format %.2f $spread]
  puts "check: segments of $shortest to $longest flops"
}

finish
