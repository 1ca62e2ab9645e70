include = ["signoff/mce_bank.common.toml", "signoff/mce_bank_1ghz.limits.toml"]
design = "build/grade/design_bank.json"

# Release 2.0: the 1.0 GHz grade of the partition, laid out afresh from
# synthesis at 1000 ps on the outline and pins of 1.1
[vars]
layout = "build/layout/grade/mce_bank"

[files]
synth = "build/synth/mce_bank_grade/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, the grade's period first
[[mode]]
name = "func"
sdc = ["constraints/grade_1000.sdc", "constraints/mce_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_1000.sdc", "constraints/mce_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_1000.sdc", "constraints/mce_bank_mbist.sdc"]

# Boundary at 1000 ps
# The partition keeps its 276 ps, and the top's flop and the wire across the band
# take the 689 ps left of the 965 ps after uncertainty.
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.689]
output_ns = [0.0, 0.689]

# Against the routed 1.1 partition, whose ports, pins and outline 1.2 to 1.4 keep
[frozen]
start = "build/layout/mce_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
