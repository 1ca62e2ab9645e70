# Pins of a routed layout

# Read the signal pins of the layout that PIN_SOURCE names
set channel [open $::env(PIN_SOURCE)]
set text [read $channel]
close $channel
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> source_units]
    || ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
  error "pins: $::env(PIN_SOURCE) holds no PINS section"
}

# Place each at its shape's centre, with the shape's size
set placed 0
foreach entry [regexp -all -inline -- {- [^;]*;} $pins_text] {
  if {[regexp {USE (POWER|GROUND)} $entry]} continue
  set pattern {^- (\S+) .*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
  if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 x y]} {
    error "pins: cannot read the pin entry: $entry"
  }
  set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $source_units}] [expr {($y + ($y1 + $y2) / 2.0) / $source_units}]]
  set size [list [expr {($x2 - $x1) / double($source_units)}] [expr {($y2 - $y1) / double($source_units)}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  incr placed
}

# Stop where a port of the netlist got no pin
set block [ord::get_db_block]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pins: $placed pins placed from $::env(PIN_SOURCE), but the netlist has $signal_ports signal ports"
}
puts "pins: $placed pins placed as in $::env(PIN_SOURCE)"
