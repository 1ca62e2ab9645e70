# Sculpin-MCE top level at 900 MHz

# Modes, the grade's period first
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/sculpin_mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculpin_mce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_900.sdc", "constraints/sculpin_mce_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_900.sdc", "constraints/sculpin_mce_mbist.sdc"]
