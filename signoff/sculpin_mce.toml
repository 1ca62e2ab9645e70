include = ["signoff/sculpin_mce.common.toml", "signoff/sculpin_mce.900mhz.toml", "signoff/sculpin_mce.limits.toml"]
design = "design.json"

# Layout results, moved with -D for a trial
[vars]
layout = "build/layout/sculpin_mce"
bank = "build/layout/mce_bank"

[files]
synth = "build/synth/sculpin_mce/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

