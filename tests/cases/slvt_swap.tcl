# Partition with a third of its cells swapped to SLVT

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap cells in database order until a third of them are SLVT
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
set target [expr {[llength $cells] / 3}]
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_SL]]
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && $twin ne ""} {
      $inst swapMaster $twin
      incr slvt
    }
  }
}
puts "case: $slvt of [llength $cells] cells are SLVT"

write_db $::env(CASE_OUTPUT)
