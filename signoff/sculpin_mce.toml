include = "signoff/sculpin_mce.limits.toml"
design = "design.json"

# Layout results, moved with -D for a trial
[vars]
layout = "build/layout/sculpin_mce"
bank = "build/layout/mce_bank"

[files]
synth = "build/synth/sculpin_mce/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sculpin_mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sculpin_mce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sculpin_mce_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sculpin_mce_mbist.sdc"]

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement; the RTL ties scan_out low"
