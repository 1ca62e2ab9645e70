# Metal-only ECO routing

# The router moves regular neighbours and clock trunks even where their
# wires are FIXED or dont_touch, so every net outside the patch is made
# special here, with its wire turned into special shapes that the router
# leaves alone. This is done on the DEF, because from the database the
# router crashes on it.
source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/report.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/0_base.def
set block [ord::get_db_block]
set start [clock seconds]

# Read the patch
source $results/patch.tcl
foreach name {metal_eco_spares metal_eco_disconnect metal_eco_connect metal_eco_new_nets} {
  if {![info exists $name]} {
    error "metal eco: $results/patch.tcl sets no $name"
  }
}
puts "metal eco: patch of [llength $metal_eco_spares] spares, [llength $metal_eco_disconnect] pins to disconnect,\
  [llength $metal_eco_connect] to connect, [llength $metal_eco_new_nets] new nets"

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Check that each spare is still free: inputs on its own tie net, output open
foreach entry $metal_eco_spares {
  lassign $entry name master cluster function
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "metal eco: spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {![string match spare_${cluster}_* $name]} {
    error "metal eco: spare $name is not of cluster $cluster"
  }
  set tie [$block findNet spare_${cluster}_tie]
  if {$tie eq "NULL"} {
    error "metal eco: cluster $cluster has no tie net spare_${cluster}_tie"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && $net ne $tie} {
      error "metal eco: input [$mterm getName] of spare $name is not on spare_${cluster}_tie"
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      error "metal eco: output [$mterm getName] of spare $name is already on [$net getName]"
    }
  }
}

# Take the pins off their nets, and note each net that loses one
set touched {}
set disconnected {}
foreach pair $metal_eco_disconnect {
  lassign $pair inst_name pin
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal eco: $inst_name $pin is on no net"
  }
  dict lappend touched [$net getName] "loses $inst_name/$pin"
  $iterm disconnect
  lappend disconnected $iterm
}

# Create the new nets
foreach name $metal_eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: new net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict lappend touched [$net getName] new
}

# Make the connections
foreach triple $metal_eco_connect {
  lassign $triple inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal eco: $inst_name $pin is still on [[$iterm getNet] getName], and the patch does not disconnect it"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal eco: net $net_name neither exists nor is new"
  }
  $iterm connect $net
  dict lappend touched [$net getName] "gains $inst_name/$pin"
}

# Check that no input was left open, and that every touched net has one
# driver and a load
foreach iterm $disconnected {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    error "metal eco: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
  }
}
dict for {name reasons} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_tie $name])} {
    error "metal eco: net $name has $drivers drivers and $loads loads after the patch"
  }
}

# List the layers of a wire, each via with its cut and both metals
proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut [[$via getBottomLayer] getUpperLayer]
      dict set layers [$cut getName] 1
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# Report the touched nets, with the layers of their 1.3 wiring, and take
# that wiring off. A net with wire from V5 up changes a frozen mask.
set frozen_layers {V5 M6 V6 M7 V7 M8 V8 M9 V9}
set handle [open $results/metal_eco_nets.txt w]
puts $handle "# net\tlayers of the 1.3 wiring\tchange"
set frozen_nets {}
dict for {name reasons} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    set layers [wire_layers $wire]
    odb::dbWire_destroy $wire
  }
  set high {}
  foreach layer $layers {
    if {$layer in $frozen_layers} {
      lappend high $layer
    }
  }
  if {[llength $high]} {
    lappend frozen_nets $name
    puts "metal eco: touched net $name has 1.3 wiring on [join $high {, }], which the new routing takes off"
  }
  puts $handle [join [list $name [expr {[llength $layers] ? [join $layers ,] : "-"}] [join $reasons "; "]] \t]
}
close $handle
puts "metal eco: [dict size $touched] touched nets, [llength $frozen_nets] of them with 1.3 wiring on frozen layers"

# Hold every other net: its wire becomes special wiring, shape by shape
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring, $held_shapes shapes, [expr {[clock seconds] - $start}] s"

# Route the touched nets on M2 to M5, pins reached from M1
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -critical_nets_percentage 0 -congestion_report_file $results/metal_eco_congestion.rpt
write_guides $results/metal_eco.guide
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -no_timing \
  -skip_antennas \
  -output_drc $results/metal_eco_drc.rpt \
  -verbose 1
set violations [route_markers $results/metal_eco_drc.rpt]
puts "metal eco: $violations violations after detailed route, [expr {[clock seconds] - $start}] s"
if {$violations} {
  error "metal eco: the router left $violations violations, listed in $results/metal_eco_drc.rpt"
}

# Check the new wiring's layers, and that no held net was routed
set allowed {M1 V1 M2 V2 M3 V3 M4 V4 M5}
dict for {name reasons} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "metal eco: touched net $name has no wire after routing"
  }
  set layers [wire_layers $wire]
  set outside {}
  foreach layer $layers {
    if {$layer ni $allowed} {
      lappend outside $layer
    }
  }
  if {[llength $outside]} {
    error "metal eco: touched net $name was routed on [join $outside {, }]"
  }
  puts "metal eco: $name routed on [join $layers {, }]"
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    error "metal eco: held net [$net getName] got a wire"
  }
}

write_def $results/metal_eco_route.def
puts "metal eco: routed in [expr {[clock seconds] - $start}] s"
