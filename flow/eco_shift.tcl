# Hold ECO in scan shift

# In shift one tester clock drives clk and reg_clk, so the paths between
# them are timed for hold there alone. The main round reads the functional
# constraints, where those paths are crossings without hold, and cannot see
# them: the top missed hold by 1.1 ps from u_regs.status_launch into
# u_regs.u_status_sync at FF.
set eco_in 10_eco
set eco_out 11_eco
set eco_name eco_shift
source [file join [file dirname [info script]] eco.tcl]
