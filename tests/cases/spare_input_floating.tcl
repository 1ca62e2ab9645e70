# Partition with a used spare left with one input floating

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_name spare_c05_xor2_1
set spare [$block findInst $spare_name]
set tie [$block findNet spare_c05_tie]
if {$spare in {NULL ""} || $tie in {NULL ""}} {
  error "case: the partition holds no $spare_name or spare_c05_tie"
}

# Find the logic cell nearest the spare that drives a signal net
set box [$spare getBBox]
set sx [expr {([$box xMin] + [$box xMax]) / 2}]
set sy [expr {([$box yMin] + [$box yMax]) / 2}]
set source ""
set best Inf
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] || ![[$inst getMaster] isCore]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net in {NULL ""} || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cell_box [$inst getBBox]
    set d [expr {abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $sx) + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $sy)}]
    if {$d < $best} {
      set best $d
      set source $net
    }
  }
}
if {$source eq ""} {
  error "case: no signal net near $spare_name"
}

# Take A onto that net and Y onto a new net, and cut B off the tie
# without connecting it. The spare and its tie net are held untouchable,
# so the hold is lifted first.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $source
[$spare findITerm B] disconnect
set output [odb::dbNet_create $block ${spare_name}_y]
$output setSigType SIGNAL
[$spare findITerm Y] connect $output
$tie setDoNotTouch 1
puts [format "case: %s/A on %s (%.2f um away), B on no net, Y on %s" \
  $spare_name [$source getName] [expr {$best / double($dbu)}] [$output getName]]

write_db $::env(CASE_OUTPUT)
