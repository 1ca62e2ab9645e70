include = ["signoff/sculpin_mce.common.toml", "signoff/sculpin_mce.900mhz.toml", "signoff/sculpin_mce.limits.toml"]
design = "build/eco3/design.json"

# Release 1.4: the revision ID by a metal-only change through the 1.3
# spares, over the 1.3 partition
[vars]
layout = "build/layout/eco3/sculpin_mce"
bank = "build/layout/eco2/mce_bank"

[files]
synth = "build/synth/sculpin_mce_eco3/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Metal-only targets, derived in runs/metal-eco.rst: no cell added,
# removed, resized or moved, and no net rerouted beyond the 23 that the
# patch touches (three tie nets, three old D nets, seven select inputs and
# ten new nets)
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# Against the routed 1.3 top: the base layers and the masks from V5 up
[frozen]
start = "build/layout/eco2/sculpin_mce/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
