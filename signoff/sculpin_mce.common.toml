# Sculpin-MCE top level: views, crossings, scan and bumps of every layout of the top

# Scan inputs outside shift take the traffic budget
[[timing.port]]
name = ["scan_in"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]

# Memories and the partition
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "mce_bank"
lef = "$bank/mce_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/mce_bank_ss.lib", typical = "$bank/mce_bank_tt.lib", fast = "$bank/mce_bank_ff.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each pin enters through a two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes the pins around their synchronizers, and the tester holds them steady while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller, instruction, MBIST request and TDO flops asynchronously, and TCK does not run while trst_n is low"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester holds both for the whole of a mode"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request", "u_regs.core_done", "u_regs.status_launch"]
reason = "request into clk, completion and status flags back into reg_clk, each through mce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write", "u_regs.port_addr", "u_regs.port_wdata", "u_regs.core_err", "u_regs.core_rdata"]
reason = "access fields and answers are held steady and loaded only once the synchronized request or completion is seen"

# MBIST through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_mbist.mbist_done", "u_mbist.mbist_fail"]
reason = "the request enters clk and the result enters tck through mce_sync; the fail bits are settled before done rises"

# Scan outputs outside shift
# The locked limits give scan_out a budget only in shift. In the other modes it shows the last
# register of its chain and carries no function; the specification lets the chip sample it with
# clk and rely on it 100 ps before the next rising edge (doc/interface.rst), as the SDC states.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.1]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout puts at every partition entry and clock change of a scan chain"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement; the RTL ties scan_out low and feeds each partition's segments straight from scan_in, where the layout puts a top segment and a lockup latch in front of them, so those partition pins are held as scan_en is"

# Bumps
# Each pad of the 50 um checkerboard is fed as four points on each M9 strap of its
# own net under it, as the top's grid places those straps. The lists are generated:
# scripts/power_sources.py writes them from the grid stage's power_sources.toml, and
# make signoff stops when they differ.
[power]
sources.VDD = [
  ["M9", 17.080, 9.880], ["M9", 17.080, 13.880], ["M9", 17.080, 17.880], ["M9", 17.080, 21.880],
  ["M9", 11.080, 9.880], ["M9", 11.080, 13.880], ["M9", 11.080, 17.880], ["M9", 11.080, 21.880],
  ["M9", 17.080, 109.880], ["M9", 17.080, 113.880], ["M9", 17.080, 117.880], ["M9", 17.080, 121.880],
  ["M9", 11.080, 109.880], ["M9", 11.080, 113.880], ["M9", 11.080, 117.880], ["M9", 11.080, 121.880],
  ["M9", 71.080, 59.880], ["M9", 71.080, 63.880], ["M9", 71.080, 67.880], ["M9", 71.080, 71.880],
  ["M9", 65.080, 59.880], ["M9", 65.080, 63.880], ["M9", 65.080, 67.880], ["M9", 65.080, 71.880],
  ["M9", 59.080, 59.880], ["M9", 59.080, 63.880], ["M9", 59.080, 67.880], ["M9", 59.080, 71.880],
  ["M9", 119.080, 9.880], ["M9", 119.080, 13.880], ["M9", 119.080, 17.880], ["M9", 119.080, 21.880],
  ["M9", 113.080, 9.880], ["M9", 113.080, 13.880], ["M9", 113.080, 17.880], ["M9", 113.080, 21.880],
  ["M9", 107.080, 9.880], ["M9", 107.080, 13.880], ["M9", 107.080, 17.880], ["M9", 107.080, 21.880],
  ["M9", 119.080, 109.880], ["M9", 119.080, 113.880], ["M9", 119.080, 117.880], ["M9", 119.080, 121.880],
  ["M9", 113.080, 109.880], ["M9", 113.080, 113.880], ["M9", 113.080, 117.880], ["M9", 113.080, 121.880],
  ["M9", 107.080, 109.880], ["M9", 107.080, 113.880], ["M9", 107.080, 117.880], ["M9", 107.080, 121.880],
  ["M9", 167.080, 59.880], ["M9", 167.080, 63.880], ["M9", 167.080, 67.880], ["M9", 167.080, 71.880],
  ["M9", 161.080, 59.880], ["M9", 161.080, 63.880], ["M9", 161.080, 67.880], ["M9", 161.080, 71.880],
  ["M9", 221.080, 9.880], ["M9", 221.080, 13.880], ["M9", 221.080, 17.880], ["M9", 221.080, 21.880],
  ["M9", 215.080, 9.880], ["M9", 215.080, 13.880], ["M9", 215.080, 17.880], ["M9", 215.080, 21.880],
  ["M9", 209.080, 9.880], ["M9", 209.080, 13.880], ["M9", 209.080, 17.880], ["M9", 209.080, 21.880],
  ["M9", 221.080, 109.880], ["M9", 221.080, 113.880], ["M9", 221.080, 117.880], ["M9", 221.080, 121.880],
  ["M9", 215.080, 109.880], ["M9", 215.080, 113.880], ["M9", 215.080, 117.880], ["M9", 215.080, 121.880],
  ["M9", 209.080, 109.880], ["M9", 209.080, 113.880], ["M9", 209.080, 117.880], ["M9", 209.080, 121.880],
  ["M9", 269.080, 59.880], ["M9", 269.080, 63.880], ["M9", 269.080, 67.880], ["M9", 269.080, 71.880],
  ["M9", 263.080, 59.880], ["M9", 263.080, 63.880], ["M9", 263.080, 67.880], ["M9", 263.080, 71.880],
  ["M9", 257.080, 59.880], ["M9", 257.080, 63.880], ["M9", 257.080, 67.880], ["M9", 257.080, 71.880],
  ["M9", 317.080, 9.880], ["M9", 317.080, 13.880], ["M9", 317.080, 17.880], ["M9", 317.080, 21.880],
  ["M9", 311.080, 9.880], ["M9", 311.080, 13.880], ["M9", 311.080, 17.880], ["M9", 311.080, 21.880],
  ["M9", 317.080, 109.880], ["M9", 317.080, 113.880], ["M9", 317.080, 117.880], ["M9", 317.080, 121.880],
  ["M9", 311.080, 109.880], ["M9", 311.080, 113.880], ["M9", 311.080, 117.880], ["M9", 311.080, 121.880]
]
sources.VSS = [
  ["M9", 20.080, 59.880], ["M9", 20.080, 63.880], ["M9", 20.080, 67.880], ["M9", 20.080, 71.880],
  ["M9", 14.080, 59.880], ["M9", 14.080, 63.880], ["M9", 14.080, 67.880], ["M9", 14.080, 71.880],
  ["M9", 8.080, 59.880], ["M9", 8.080, 63.880], ["M9", 8.080, 67.880], ["M9", 8.080, 71.880],
  ["M9", 68.080, 9.880], ["M9", 68.080, 13.880], ["M9", 68.080, 17.880], ["M9", 68.080, 21.880],
  ["M9", 62.080, 9.880], ["M9", 62.080, 13.880], ["M9", 62.080, 17.880], ["M9", 62.080, 21.880],
  ["M9", 68.080, 109.880], ["M9", 68.080, 113.880], ["M9", 68.080, 117.880], ["M9", 68.080, 121.880],
  ["M9", 62.080, 109.880], ["M9", 62.080, 113.880], ["M9", 62.080, 117.880], ["M9", 62.080, 121.880],
  ["M9", 122.080, 59.880], ["M9", 122.080, 63.880], ["M9", 122.080, 67.880], ["M9", 122.080, 71.880],
  ["M9", 116.080, 59.880], ["M9", 116.080, 63.880], ["M9", 116.080, 67.880], ["M9", 116.080, 71.880],
  ["M9", 110.080, 59.880], ["M9", 110.080, 63.880], ["M9", 110.080, 67.880], ["M9", 110.080, 71.880],
  ["M9", 170.080, 9.880], ["M9", 170.080, 13.880], ["M9", 170.080, 17.880], ["M9", 170.080, 21.880],
  ["M9", 164.080, 9.880], ["M9", 164.080, 13.880], ["M9", 164.080, 17.880], ["M9", 164.080, 21.880],
  ["M9", 158.080, 9.880], ["M9", 158.080, 13.880], ["M9", 158.080, 17.880], ["M9", 158.080, 21.880],
  ["M9", 170.080, 109.880], ["M9", 170.080, 113.880], ["M9", 170.080, 117.880], ["M9", 170.080, 121.880],
  ["M9", 164.080, 109.880], ["M9", 164.080, 113.880], ["M9", 164.080, 117.880], ["M9", 164.080, 121.880],
  ["M9", 158.080, 109.880], ["M9", 158.080, 113.880], ["M9", 158.080, 117.880], ["M9", 158.080, 121.880],
  ["M9", 218.080, 59.880], ["M9", 218.080, 63.880], ["M9", 218.080, 67.880], ["M9", 218.080, 71.880],
  ["M9", 212.080, 59.880], ["M9", 212.080, 63.880], ["M9", 212.080, 67.880], ["M9", 212.080, 71.880],
  ["M9", 272.080, 9.880], ["M9", 272.080, 13.880], ["M9", 272.080, 17.880], ["M9", 272.080, 21.880],
  ["M9", 266.080, 9.880], ["M9", 266.080, 13.880], ["M9", 266.080, 17.880], ["M9", 266.080, 21.880],
  ["M9", 260.080, 9.880], ["M9", 260.080, 13.880], ["M9", 260.080, 17.880], ["M9", 260.080, 21.880],
  ["M9", 272.080, 109.880], ["M9", 272.080, 113.880], ["M9", 272.080, 117.880], ["M9", 272.080, 121.880],
  ["M9", 266.080, 109.880], ["M9", 266.080, 113.880], ["M9", 266.080, 117.880], ["M9", 266.080, 121.880],
  ["M9", 260.080, 109.880], ["M9", 260.080, 113.880], ["M9", 260.080, 117.880], ["M9", 260.080, 121.880],
  ["M9", 320.080, 59.880], ["M9", 320.080, 63.880], ["M9", 320.080, 67.880], ["M9", 320.080, 71.880],
  ["M9", 314.080, 59.880], ["M9", 314.080, 63.880], ["M9", 314.080, 67.880], ["M9", 314.080, 71.880],
  ["M9", 308.080, 59.880], ["M9", 308.080, 63.880], ["M9", 308.080, 67.880], ["M9", 308.080, 71.880]
]
