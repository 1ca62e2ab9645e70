include = ["signoff/sculpin_mce.common.toml", "signoff/sculpin_mce.900mhz.toml", "signoff/sculpin_mce.limits.toml"]
design = "build/eco1/design.json"

# Release 1.3: spare clusters in the routed 1.2 top, over the 1.3 partition
[vars]
layout = "build/layout/eco2/sculpin_mce"
bank = "build/layout/eco2/mce_bank"

[files]
synth = "build/synth/sculpin_mce_eco1/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Spare targets, derived in runs/spare-cells.rst: fifty-one clusters of
# thirteen cells, seven more spare flops for reg_clk and tck and sixteen
# clock buffers for the spare flops far from a leaf, nothing of the start
# removed, resized or moved
[[goal]]
figure = "cells_added"
min = 686
max = 686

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
max = 250

# Against the routed 1.2 top
[frozen]
start = "build/layout/sculpin_mce_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["spare_*_sdfh_*"]
reason = "the spare flops, which the logic check counts as added registers: each has D, SI and SE tied low and its output open, so it holds no state that reaches an output, and no register of the start changes"
