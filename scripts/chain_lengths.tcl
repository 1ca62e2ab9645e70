# Scan chain lengths

source [file join [file dirname [info script]] check_common.tcl]

set limit_pct 2.0

# Walk one segment from a net to the partition pin or port that ends it
proc walk {net start} {
  set trace [trace_segment $net $start]
  set flops 0
  set latches 0
  foreach element [dict get $trace elements] {
    lassign $element kind inst
    if {$kind eq "flop"} {
      incr flops
      dict set ::chained [$inst getName] 1
    } else {
      incr latches
    }
  }
  lassign [dict get $trace end] kind object pin
  return [list $flops $latches $kind $object $pin]
}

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

# Tell a spare flop by its name and by D, SI and SE on one spare tie net
# that a tie-low cell drives
proc spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set nets [lsort -unique [lmap pin {D SI SE} {
    set iterm [$inst findITerm $pin]
    expr {[is_null $iterm] || [is_null [$iterm getNet]] ? "" : [[$iterm getNet] getName]}
  }]]
  if {[llength $nets] != 1 || ![regexp {^spare_\w+_tie$} [lindex $nets 0]]} {
    return 0
  }
  set drivers {}
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  expr {[llength $drivers] == 1 && [string match TIELO* [lindex $drivers 0]]}
}

# Every scan flop of this level must sit on a chain. Spare flops are kept
# off the chains, so that chain lengths and the chain map stay those of
# release 1.2, and are listed instead.
set loose 0
set spares 0
set chained_spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $chained [$inst getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr chained_spares
      puts "check: [$inst getName] is a spare flop on a chain"
    }
    continue
  }
  if {[spare_flop $inst]} {
    incr spares
    puts "check: [$inst getName] is on no chain: a spare flop, its D, SI and SE tied low, kept out of the chains so that chain lengths and the chain map stay those of release 1.2"
    continue
  }
  incr loose
  if {$loose <= 5} {
    puts "check: [$inst getName] is on no chain"
  }
}
figure spare_flops_unchained_$level $spares
judge "chained $level" [expr {$loose == 0 && $chained_spares == 0}] \
  "$loose scan flops on no chain, $spares spare flops left off, $chained_spares on a chain"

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
