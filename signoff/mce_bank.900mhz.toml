# Sculpin-MCE partition at 900 MHz

# Modes, the grade's period first
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/mce_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_900.sdc", "constraints/mce_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_900.sdc", "constraints/mce_bank_mbist.sdc"]

# Boundary

# The top's flop and the wire across the band take 800 ps of the 1076 ps that uncertainty
# leaves, and the partition keeps 276 ps.
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
