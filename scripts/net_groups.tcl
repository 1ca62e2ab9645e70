# Net group lengths of a top layout

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set bank_lef $::env(BANK_LEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $bank_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "nets: from $def_file"

# Follow a port net through the port's own buffer to the logic
proc beyond_buffer {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[$iterm isOutputSignal] && [regexp {^BUF} [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $nets
}

# Sort the signal nets into groups: the lane ports with the nets behind
# their buffers, the last partition's data pins, and the clock port's net
set groups {lane {} bank3 {} clock {}}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set names [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[lsearch -glob $names lane_*] >= 0 || "enq_hold" in $names} {
    dict lappend groups lane {*}[beyond_buffer $net]
  }
  if {"clk" in $names} {
    dict lappend groups clock $net
  }
  if {[llength [$net getITerms]] > 8} continue
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getInst] getName] eq "u_bank3" && ![regexp {^(clk|scan_en|test_mode|rst)} $pin]} {
      dict lappend groups bank3 $net
      break
    }
  }
}

# Report each group's count, total and longest half perimeter of the
# pins' box
dict for {group nets} $groups {
  set nets [lsort -unique $nets]
  set total 0.0
  set longest 0.0
  foreach net $nets {
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / $dbu}]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  puts [format "nets: %-6s %4d nets, half perimeter total %9.1f um, longest %7.1f um" $group [llength $nets] $total $longest]
}
