# Sculpin-MCE top level, 1.0 GHz grade

kind = "block"
kit = "asap7"
# Twice the 27,000 cells that the first synthesis of the top counted
cells = 54000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x28 = 0.5
fakeram_256x64 = 2.5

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

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# test access port clock
[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# traffic inputs
[[timing.port]]
name = ["lane_*", "slot_*", "enq_*", "desc_ready"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]

# copy reads, pointer returns and holds
[[timing.port]]
name = ["copy_*", "ret_*", "lane_hold", "enq_hold"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.445]

# descriptors
[[timing.port]]
name = ["desc_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.555]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# test access port
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency
[[goal]]
figure = "bench_lane_cells_per_cycle"
min = 4.0

[[goal]]
figure = "bench_slot_fill_pct"
min = 100.0

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

[[goal]]
figure = "bench_fill_latency_cycles"
max = 5

# outline: 2.5:1, four partitions in a row, channels of at most 12 um, height set by the descriptor stack
[[goal]]
figure = "die_area_um2"
max = 43500
