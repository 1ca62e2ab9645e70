include = ["signoff/mce_bank.common.toml", "signoff/mce_bank.900mhz.toml", "signoff/mce_bank.limits.toml"]
design = "designs/mce_bank.json"

# Release 1.3: spare clusters in the routed 1.1 partition
[vars]
layout = "build/layout/eco2/mce_bank"

[files]
synth = "build/synth/mce_bank/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Spare targets, derived in runs/spare-cells.rst: sixteen clusters of
# thirteen cells, nothing of the start removed, resized or moved
[[goal]]
figure = "cells_added"
min = 208
max = 208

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
max = 64

# Against the routed 1.1 partition
[frozen]
start = "build/layout/mce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["spare_*_sdfh_*"]
reason = "the spare flops, which the logic check counts as added registers: each has D, SI and SE tied low and its output open, so it holds no state that reaches an output, and no register of the start changes"
