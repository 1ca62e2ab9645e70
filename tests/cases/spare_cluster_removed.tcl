# Partition with one spare cluster deleted

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Take c13, in the top row of the core. Clusters beside the memories, such
# as c05, leave no cell beyond the reach when deleted, because their
# neighbours cover the few cells around them.
set cluster c13

# Find the cluster's cells and tie net
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_${cluster}_* [$inst getName]]} {
    lappend cells $inst
  }
}
set tie [$block findNet spare_${cluster}_tie]
if {![llength $cells] || $tie in {NULL ""}} {
  error "case: the partition holds no spare cluster $cluster"
}

# Delete them. The tie net and the gates are held untouchable, so the
# hold is lifted first.
$tie setDoNotTouch 0
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie
puts "case: [llength $cells] cells of spare cluster $cluster deleted"

write_db $::env(CASE_OUTPUT)
