# Sculpin-MCE bank partition, 1.0 GHz grade

kind = "block"
kit = "asap7"
# Twice the planned 8,600 cells at CONFLICT_DEPTH 16, as first synthesis counted them
cells = 17200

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
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 54% utilization, CONFLICT_DEPTH 16
[[goal]]
figure = "die_area_um2"
max = 5800
