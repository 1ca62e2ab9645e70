# Routing layers

# Partitions route to M5, the top to M7; M8 and M9 carry supply only
if {$design eq "mce_bank"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
