include = ["signoff/sculpin_mce.common.toml", "signoff/sculpin_mce.limits.toml"]
design = "build/eco1/design.json"

# Release 1.2: the functional ECO on the routed 1.1 top
[vars]
layout = "build/layout/sculpin_mce_eco1"
bank = "build/layout/mce_bank"

[files]
synth = "build/synth/sculpin_mce_eco1/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Against the routed 1.1 top
[frozen]
start = "build/layout/sculpin_mce/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
