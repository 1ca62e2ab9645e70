# Spare cell reach

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow scan_common.tcl]

set reach_limit 20.0
set bucket_um 10.0

if {![info exists ::env(SPARE_CLUSTERS)] || ![string is integer -strict $::env(SPARE_CLUSTERS)]} {
  error "check: SPARE_CLUSTERS gives no cluster count"
}
set expected_clusters $::env(SPARE_CLUSTERS)

# List a cluster's cells: token, cell and count. A cluster holds one spare
# flop for each clock around it, so the sdfh count is a minimum.
set cluster_cells {
  inv INVx2 2 nand2 NAND2xp5 2 nor2 NOR2xp33 2 aoi22 AOI22xp5 1 oai22 OAI22xp5 1
  xor2 XOR2xp5 1 ao22 AO22x1 1 buf BUFx4 1 tielo TIELOx1 1 sdfh SDFHx1 1
}
set tokens {}
foreach {token cell count} $cluster_cells {
  lappend tokens $token
  set cell_of($token) $cell
  set count_of($token) $count
}

# Name the first few of a list of faults, in parentheses
proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append shown " and [expr {[llength $items] - 5}] more"
  }
  return " ($shown)"
}

# Print a finding that is reported but is no breach
proc note {what detail} {
  puts [format "check %-20s NOTE  %s" $what $detail]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {[is_null $net] ? "" : [$net getName]}
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr loads
    }
  }
  return $loads
}

# Sort the instances into spares, cells and registers
set spares {}
set odd_names {}
set cells {}
set registers {}
set flavours {R 0 L 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster token] && $token in $tokens} {
      lappend spares [list $inst $cluster $token]
    } else {
      lappend odd_names $name
    }
    continue
  }
  if {![logic_cell $inst]} {
    continue
  }
  lassign [centre_of [$inst getBBox]] x y
  lappend cells $name $x $y
  set cell [$master getName]
  if {[regexp {^(SDF|DFF)} $cell]} {
    dict lappend registers [clock_root [$inst findITerm CLK]] $name $x $y
  }
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L)$} $cell -> vt]} {
    dict incr flavours $vt
  }
}
set flavour [expr {[dict get $flavours R] >= [dict get $flavours L] ? "R" : "L"}]
puts "check: [expr {[llength $cells] / 3}] cells, main flavour $flavour ([dict get $flavours R] RVT, [dict get $flavours L] LVT)"
dict for {clock points} $registers {
  puts "check: [expr {[llength $points] / 3}] registers of clock $clock"
}
puts "check: [llength $spares] spare cells"

judge "spares $level" [expr {[llength $spares] > 0 && ![llength $odd_names]}] \
  "[llength $spares] spare cells, [llength $odd_names] other spare_* names[examples $odd_names]"

# Tell used spares from free ones. A spare is used once an input has left
# its cluster's tie net or its output drives a load. The tie cell is used
# once its output has left the tie net.
set used_spares {}
set free_by_token {}
foreach spare $spares {
  lassign $spare inst cluster token
  set tie spare_${cluster}_tie
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set net_name [net_name $iterm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} {
      continue
    }
    if {$token eq "tielo" || [$mterm getIoType] eq "INPUT"} {
      if {$net_name ne $tie} {
        set used 1
      }
    } elseif {$net_name ne "" && [net_loads $net]} {
      set used 1
    }
  }
  if {$used} {
    lappend used_spares $spare
  } else {
    dict lappend free_by_token $token $inst
  }
}
set patched [expr {[llength $used_spares] > 0}]
puts "check: [llength $used_spares] spares used, [expr {[llength $spares] - [llength $used_spares]}] free"
figure spare_used_$level [llength $used_spares]

# Count each type, in total and in each cluster
set found {}
set by_token {}
set used_by_token {}
foreach spare $spares {
  lassign $spare inst cluster token
  dict incr found "$cluster $token"
  dict lappend by_token $token $inst
}
foreach spare $used_spares {
  dict incr used_by_token [lindex $spare 2]
}
set clusters [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
set expected_names {}
for {set k 0} {$k < $expected_clusters} {incr k} {
  lappend expected_names [format c%02d $k]
}
set incomplete {}
foreach cluster $clusters {
  foreach token $tokens {
    set have [expr {[dict exists $found "$cluster $token"] ? [dict get $found "$cluster $token"] : 0}]
    if {$token eq "sdfh" ? $have < 1 : $have != $count_of($token)} {
      lappend incomplete "$cluster $have $token"
    }
  }
}
figure spare_clusters_$level [llength $clusters]
judge "clusters $level" [expr {$clusters eq $expected_names && ![llength $incomplete]}] \
  "[llength $clusters] clusters of $expected_clusters expected[expr {$clusters eq $expected_names ? "" : ", names differ"}], [llength $incomplete] short or over[examples $incomplete]"

set summary [dict create clusters [llength $clusters] spares_used [llength $used_spares]]
foreach token $tokens {
  set master $cell_of($token)_ASAP7_75t_$flavour
  set insts [expr {[dict exists $by_token $token] ? [dict get $by_token $token] : {}}]
  set total [llength $insts]
  set used [expr {[dict exists $used_by_token $token] ? [dict get $used_by_token $token] : 0}]
  set others [llength [lsearch -all -not -exact [lmap inst $insts {[$inst getMaster] getName}] $master]]
  set expected [expr {$count_of($token) * $expected_clusters}]
  figure spare_${token}_count_$level $total
  figure spare_${token}_used_$level $used
  figure spare_${token}_free_$level [expr {$total - $used}]
  dict set summary ${token}_count $total
  dict set summary ${token}_used $used
  dict set summary ${token}_free [expr {$total - $used}]
  set detail "$total spares ($used used, [expr {$total - $used}] free), [expr {$total - $others}] of them $master"
  if {$token eq "sdfh"} {
    judge "count $token" [expr {$total >= $expected && !$others}] "$detail, at least $expected expected"
  } else {
    judge "count $token" [expr {$total == $expected && !$others}] "$detail, $expected expected"
  }
}

# Bucket points (flat list of name x y) on a coarse grid
proc bucket {points} {
  set buckets {}
  foreach {name x y} $points {
    dict lappend buckets [list [expr {int(floor($x / $::bucket_um))}] [expr {int(floor($y / $::bucket_um))}]] $name $x $y
  }
  return $buckets
}

# Find the point farthest from its nearest target, over bucketed points,
# and return distance, point, target and the points beyond the reach,
# each with its distance, nearest target and place, farthest first. A bucket
# keeps only the targets that can be nearest to a point in it: those
# whose distance to the bucket is within the least distance of any target
# to the bucket's far corner.
proc farthest {buckets targets} {
  set worst -1.0
  set worst_point ""
  set worst_target ""
  set beyond {}
  set size $::bucket_um
  dict for {key members} $buckets {
    lassign $key i j
    set x0 [expr {$i * $size}]
    set x1 [expr {$x0 + $size}]
    set y0 [expr {$j * $size}]
    set y1 [expr {$y0 + $size}]
    set bound Inf
    foreach {target tx ty} $targets {
      set far [expr {max(abs($tx - $x0), abs($tx - $x1)) + max(abs($ty - $y0), abs($ty - $y1))}]
      if {$far < $bound} {
        set bound $far
      }
    }
    set candidates {}
    foreach {target tx ty} $targets {
      if {max(0, $x0 - $tx, $tx - $x1) + max(0, $y0 - $ty, $ty - $y1) <= $bound} {
        lappend candidates $target $tx $ty
      }
    }
    foreach {name x y} $members {
      set best Inf
      foreach {target tx ty} $candidates {
        set d [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$d < $best} {
          set best $d
          set nearest $target
        }
      }
      if {$best > $::reach_limit} {
        lappend beyond [list $name [format %.2f $best] $nearest [format %.2f $x] [format %.2f $y]]
      }
      if {$best > $worst} {
        set worst $best
        set worst_point $name
        set worst_target $nearest
      }
    }
  }
  list $worst $worst_point $worst_target [lsort -real -decreasing -index 1 $beyond]
}

proc targets_of {insts} {
  set targets {}
  foreach inst $insts {
    lappend targets [$inst getName] {*}[centre_of [$inst getBBox]]
  }
  return $targets
}

# Keep every point beyond the reach for the summary, and name the first
# few of them
set beyond_rows {}
proc beyond_examples {beyond} {
  examples [lmap entry $beyond {format "%s %.2f um" [lindex $entry 0] [lindex $entry 1]}]
}

# Report the reach over the free spares alone. Where none of the type is
# used it equals the reach over all spares, which is judged, so only the
# types with used spares get a note naming the points that a free spare
# no longer reaches.
proc free_reach {kind label what noun buckets targets all_targets count} {
  set key [expr {$kind eq "" ? "" : "${kind}_"}]
  set words [expr {$kind eq "" ? "free reach" : "free $kind reach"}]
  set differs [expr {[llength $targets] < [llength $all_targets]}]
  if {![llength $targets]} {
    puts "check: no free $label spare$what, $count $noun beyond reach"
    figure spare_${key}free_beyond_${label}_$::level $count
    dict set ::summary ${key}free_beyond_${label} $count
    if {$differs} {
      note "$words $label" "no free $label spare$what is left for $count $noun"
    }
    return
  }
  lassign [farthest $buckets $targets] reach point target beyond
  if {$::patched} {
    puts [format "check: %s %s %.2f um, from %s to %s, %d %s beyond %.1f um" \
      $label $words $reach $point $target [llength $beyond] $noun $::reach_limit]
  }
  figure spare_${key}free_reach_${label}_um_$::level [format %.2f $reach]
  figure spare_${key}free_beyond_${label}_$::level [llength $beyond]
  dict set ::summary ${key}free_reach_${label}_um [format %.2f $reach]
  dict set ::summary ${key}free_beyond_${label} [llength $beyond]
  foreach entry $beyond {
    lassign $entry name distance nearest x y
    lappend ::beyond_rows [list ${key}beyond $label $name] [list distance_um $distance nearest_free $nearest x $x y $y]
  }
  if {$differs && [llength $beyond]} {
    note "$words $label" [format "%.2f um over free spares, %d %s beyond %.1f um%s" \
      $reach [llength $beyond] $noun $::reach_limit [beyond_examples $beyond]]
  }
}

# Measure each type's reach from every cell, over all spares and over
# the free ones
set cell_buckets [bucket $cells]
foreach token $tokens {
  set targets [targets_of [expr {[dict exists $by_token $token] ? [dict get $by_token $token] : {}}]]
  set free_targets [targets_of [expr {[dict exists $free_by_token $token] ? [dict get $free_by_token $token] : {}}]]
  if {![llength $targets] || ![llength $cells]} {
    judge "reach $token" 0 "[expr {[llength $targets] / 3}] $token spares, [expr {[llength $cells] / 3}] cells"
    continue
  }
  lassign [farthest $cell_buckets $targets] reach point target beyond
  puts [format "check: %s reach %.2f um, from %s to %s" $token $reach $point $target]
  figure spare_reach_${token}_um_$level [format %.2f $reach]
  dict set summary reach_${token}_um [format %.2f $reach]
  judge "reach $token" [expr {$reach <= $reach_limit}] \
    [format "%.2f um from the farthest cell (at most %.1f um)%s" $reach $reach_limit [beyond_examples $beyond]]
  free_reach "" $token "" cells $cell_buckets $free_targets $targets [expr {[llength $cells] / 3}]
}

# Walk a clock pin back through buffers and inverters to its input port,
# or return nothing where a clock gate or other cell drives it
proc ungated_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && ![is_null $net]} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Check the spare flops' clocks, each an ungated leaf of its own
set spare_flops {}
set free_flops {}
set leaf_flops {}
set clock_faults {}
if {[dict exists $by_token sdfh]} {
  set free_sdfh [expr {[dict exists $free_by_token sdfh] ? [dict get $free_by_token sdfh] : {}}]
  foreach inst [dict get $by_token sdfh] {
    set name [$inst getName]
    set clk [$inst findITerm CLK]
    set net [$clk getNet]
    if {[is_null $net]} {
      lappend clock_faults "$name unclocked"
      continue
    }
    set clock [clock_root $clk]
    if {[ungated_port $clk] ne $clock || $clock eq ""} {
      lappend clock_faults "$name off the ungated leaves ([$net getName])"
    }
    dict lappend leaf_flops [$net getName] $name
    dict lappend spare_flops $clock $name {*}[centre_of [$inst getBBox]]
    if {$inst in $free_sdfh} {
      dict lappend free_flops $clock $name {*}[centre_of [$inst getBBox]]
    }
  }
}
dict for {leaf names} $leaf_flops {
  if {[llength $names] > 1} {
    lappend clock_faults "$leaf holds [join $names { and }]"
  }
}
dict for {clock points} $spare_flops {
  puts "check: [expr {[llength $points] / 3}] spare flops of clock $clock"
}
judge "spare clocks" [expr {![llength $clock_faults]}] \
  "[dict size $leaf_flops] leaf nets, [llength $clock_faults] faults[examples $clock_faults]"

# Measure the spare flops' reach from the registers of their own clock
if {![dict size $registers]} {
  judge "flop reach" 0 "no registers"
}
dict for {clock points} $registers {
  set label [expr {$clock eq "" ? "unclocked" : [regsub -all {[^A-Za-z0-9_]} $clock _]}]
  if {![dict exists $spare_flops $clock]} {
    judge "flop reach $label" 0 "no spare flop of clock $label for [expr {[llength $points] / 3}] registers"
    continue
  }
  set register_buckets [bucket $points]
  lassign [farthest $register_buckets [dict get $spare_flops $clock]] reach point target beyond
  puts [format "check: %s flop reach %.2f um, from %s to %s" $clock $reach $point $target]
  figure spare_flop_reach_${label}_um_$level [format %.2f $reach]
  dict set summary flop_reach_${label}_um [format %.2f $reach]
  judge "flop reach $label" [expr {$reach <= $reach_limit}] \
    [format "%.2f um from the farthest register (at most %.1f um)%s" $reach $reach_limit [beyond_examples $beyond]]
  free_reach flop $label " of clock $clock" registers $register_buckets \
    [expr {[dict exists $free_flops $clock] ? [dict get $free_flops $clock] : {}}] [dict get $spare_flops $clock] \
    [expr {[llength $points] / 3}]
}

# Check each spare's pins. A free spare has its inputs on its cluster's
# tie net, as sorted above, and its outputs open. A used spare has every
# input on a driven signal net, none on a tie net, and its output on a
# net of its own or on none. Only a used flop's SE and SI may stay tied,
# and then both together, to keep it off the scan chains.
set tie_faults {}
set open_faults {}
set used_faults {}
set slvt {}
foreach spare $spares {
  lassign $spare inst cluster token
  set name [$inst getName]
  set used [expr {$spare in $used_spares}]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    lappend slvt $name
  }
  set chain_tied [expr {$token eq "sdfh" && [net_name [$inst findITerm SE]] eq "spare_${cluster}_tie"
    && [net_name [$inst findITerm SI]] eq "spare_${cluster}_tie"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    set net_name [net_name $iterm]
    if {[$mterm getSigType] ne "SIGNAL" || $pin eq "CLK"} {
      continue
    }
    set input [expr {[$mterm getIoType] eq "INPUT"}]
    if {!$used} {
      if {!$input && $token ne "tielo" && $net_name ne ""} {
        lappend open_faults "$name/$pin on $net_name"
      }
    } elseif {$input} {
      if {$chain_tied && $pin in {SE SI}} {
        continue
      }
      if {$net_name eq ""} {
        lappend used_faults "$name/$pin on no net"
      } elseif {[regexp {^spare_c[0-9]+_tie$} $net_name]} {
        lappend used_faults "$name/$pin on the tie net $net_name"
      } elseif {[$net getSigType] ne "SIGNAL" || ![llength [net_drivers $net]]} {
        lappend used_faults "$name/$pin on $net_name, which nothing drives"
      }
    } elseif {$net_name ne ""} {
      set drivers [net_drivers $net]
      if {[regexp {^spare_c[0-9]+_tie$} $net_name] || $drivers ne [list $name/$pin]} {
        lappend used_faults "$name/$pin on $net_name, driven by [join $drivers { and }]"
      }
    }
  }
}

# Check each tie net, driven by its own tie cell alone and feeding its own cluster
foreach cluster $clusters {
  set net [$block findNet spare_${cluster}_tie]
  if {[is_null $net]} {
    lappend tie_faults "no net spare_${cluster}_tie"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst_name/[[$iterm getMTerm] getName]
    } elseif {![string match spare_${cluster}_* $inst_name]} {
      lappend tie_faults "spare_${cluster}_tie feeds $inst_name/[[$iterm getMTerm] getName]"
    }
  }
  if {$drivers ne [list spare_${cluster}_tielo_1/L] || [llength [$net getBTerms]]} {
    lappend tie_faults "spare_${cluster}_tie driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}][expr {[llength [$net getBTerms]] ? " and a port" : ""}]"
  }
}
judge "tie nets" [expr {![llength $tie_faults]}] \
  "[llength $tie_faults] faults[examples $tie_faults]"
judge "open outputs" [expr {![llength $open_faults]}] \
  "[llength $open_faults] free spare outputs connected[examples $open_faults]"
judge "used spares" [expr {![llength $used_faults]}] \
  "[llength $used_spares] used, [llength $used_faults] pin faults[examples $used_faults]"
judge "spare slvt" [expr {![llength $slvt]}] \
  "[llength $slvt] spares in SLVT[examples $slvt]"

# List the used spares: cluster, function, cell, place, the net on each
# pin and the nearest free spare of the same type (of the same clock, for
# a flop)
set used_rows {}
foreach spare $used_spares {
  lassign $spare inst cluster token
  set name [$inst getName]
  lassign [centre_of [$inst getBBox]] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set net [$iterm getNet]
      lappend pins [$mterm getName] [expr {[is_null $net] ? "-" : [$net getName]}]
    }
  }
  if {$token eq "sdfh"} {
    set clock [clock_root [$inst findITerm CLK]]
    set targets [expr {[dict exists $free_flops $clock] ? [dict get $free_flops $clock] : {}}]
  } else {
    set targets [targets_of [expr {[dict exists $free_by_token $token] ? [dict get $free_by_token $token] : {}}]]
  }
  set nearest -
  set left Inf
  foreach {target tx ty} $targets {
    set d [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$d < $left} {
      set left $d
      set nearest $target
    }
  }
  if {$nearest eq "-"} {
    set left -
  } else {
    set left [format %.2f $left]
  }
  puts "check: used $name ($cluster $token) [join [lmap {pin net} $pins {string cat $pin = $net}] { }], nearest free $token $nearest at $left um"
  lappend used_rows [list used $name] [list cluster $cluster function $token cell [[$inst getMaster] getName] \
    x [format %.2f $x] y [format %.2f $y] pins $pins nearest_free $nearest nearest_free_um $left]
}

write_summary [dict merge $summary [dict create {*}$used_rows {*}$beyond_rows]]
puts "check: summary in $summary_file"
finish
