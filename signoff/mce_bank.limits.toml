# Sculpin-MCE bank partition

kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
