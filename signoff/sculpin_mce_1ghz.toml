include = ["signoff/sculpin_mce.common.toml", "signoff/sculpin_mce_1ghz.limits.toml"]
design = "build/grade/design.json"

# Release 2.0: the 1.0 GHz grade of the 1.4 design, laid out afresh from
# synthesis at 1000 ps on the outline and pins of 1.1, over the 2.0 partition
[vars]
layout = "build/layout/grade/sculpin_mce"
bank = "build/layout/grade/mce_bank"

[files]
synth = "build/synth/sculpin_mce_grade/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, the grade's period first
[[mode]]
name = "func"
sdc = ["constraints/grade_1000.sdc", "constraints/sculpin_mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculpin_mce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_1000.sdc", "constraints/sculpin_mce_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_1000.sdc", "constraints/sculpin_mce_mbist.sdc"]

# Against the routed 1.1 top, whose ports, pins, pin order and outline 1.2 to 1.4 keep
[frozen]
start = "build/layout/sculpin_mce/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
