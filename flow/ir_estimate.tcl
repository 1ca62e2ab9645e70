# Grid-only IR drop estimate

set stage_in 2_grid.odb
source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set supply 0.7

# Load only the memories, at their power estimates. Each partition holds
# four sub-bank register files and the copy queue.
set estimate_mw {fakeram7_64x28 0.5 fakeram_256x64 2.5 fakeregfile_128x64 1.5 mce_bank 7.5}
set total_mw 0.0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set power_mw [expr {[dict exists $estimate_mw $cell] ? [dict get $estimate_mw $cell] : 0.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  set total_mw [expr {$total_mw + $power_mw}]
}
puts [format "ir estimate: %.1f mW of memories over %.3f x %.3f um" $total_mw $die_width $die_height]

# Lay the bumps on a 50 um checkerboard centred on the die, as many as fit
# with their 16 um pads inside it. A count of the die's whole pitches gave
# two rows on the 140 um height where three fit.
set pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
  }
}

# Feed each bump as points on the M9 straps of its net under its pad
set sources [open $results/power_sources.toml w]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump bx by
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $bx) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 -2.0 2.0 6.0} {
          lappend points [list $x [expr {$by + $dy}]]
        }
      }
    }
  }
  set vsrc [open $results/bumps_$net.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" {*}$point $volts]
  }
  close $vsrc
  puts $sources "sources.$net = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
  puts "ir estimate: [llength [dict get $bumps $net]] $net bumps, [llength $points] source points"
}
close $sources

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $results/bumps_$net.vsrc -voltage_file $results/ir_$net.csv
}
