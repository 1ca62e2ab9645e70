# Sculpin-MCE partition: budgets, memories and scan of every layout of mce_bank

# Boundary budgets
# Every port is registered on both sides. The partition keeps 276 ps of the cycle after
# uncertainty for a buffer and setup, or clock-to-output and a buffer, and the top's flop and
# the wire across the band take the rest, which each grade's file gives. Shift takes the 4 ns
# of the top's pins.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories, with the top's two for the bench, which runs the whole design
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_wdata", "test_mode"]
reason = "the bank's counters clear on any write and never read the data; the bank has no test-mode logic of its own, the port keeps the top's bus and test pins alike for every partition"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout puts at every segment exit and clock change of a scan chain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement; the RTL ties scan_out low"
