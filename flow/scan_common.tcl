# Scan procedures

proc is_null {object} {
  expr {$object eq "NULL" || $object eq ""}
}

# Return the port that clocks a pin, walking back through buffers,
# inverters and clock gates, or the driving pin where the walk stops
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[is_null $net]} {
      return ""
    }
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
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Centre of an instance or of a pin, in microns
proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
