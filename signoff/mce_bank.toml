include = ["signoff/mce_bank.common.toml", "signoff/mce_bank.900mhz.toml", "signoff/mce_bank.limits.toml"]
design = "designs/mce_bank.json"

# Layout results, moved with -D layout=FOLDER for a trial
[vars]
layout = "build/layout/mce_bank"

[files]
synth = "build/synth/mce_bank/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
