# mce_bank scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files ship a typical view only, so they carry twice the cell derate.
set memories [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Keep set_driving_cell on one line: the timing views are written from a copy of this file
# without it, since the view would count the driver into every arc of the clock pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Boundary with the top
# The top's pins have 4 ns each way while shifting, and the partition's ports take the same
# figure. The chains cross the boundary through lockup latches, so hold is what counts here.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
