# mce_bank functional mode

# Clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files ship a typical view only, so they carry twice the cell derate.
set memories [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold scan and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Keep set_driving_cell on one line: the timing views are written from a copy of this file
# without it, since the view would count the driver into every arc of the clock pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Boundary with the top
# Every port is registered in the partition and again in the top. Of the $budget ps that
# uncertainty leaves, $boundary ps go to the top's flop and the wire across the band, and the
# partition keeps $partition_keep ps: an input buffer and setup on the way in, clock-to-output and an
# output buffer on the way out. The minimum of 0 leaves hold to the partition.
set partition_keep 276
set budget [expr {$::core_period - 35}]
set boundary [expr {$budget - $partition_keep}]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $boundary [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The tester reads scan_out only while shifting, and each segment leaves through a lockup
# latch that is open in the low phase of clk, so the pin has no meaning in this mode.
set_false_path -to [get_ports scan_out]
