# Marks and guides of the routed 1.3 top that its DEF does not carry

set results $::env(RESULTS)
read_db $results/0_base.odb
set block [ord::get_db_block]

# List the dont_touch cells and nets, which the final stage sets again
set handle [open $results/0_base_dont_touch.txt w]
set cells 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "inst\t[$inst getName]"
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net\t[$net getName]"
    incr nets
  }
}
close $handle
puts "metal eco base: $cells dont_touch cells and $nets dont_touch nets"

# Keep the route guides, which a later round's incremental global route
# starts from
write_guides $results/0_base.guide
