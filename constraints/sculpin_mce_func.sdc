# sculpin_mce functional mode

# Clocks
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories ship a typical view only, so they carry twice the cell derate.
set memories [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Hold scan and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: lanes, slots and enqueue updates
set core [at_mean_arrival clk]
set traffic_in [get_ports {lane_valid lane_ptr lane_port lane_cell lane_last lane_mirror lane_session slot_valid enq_valid enq_ptr enq_refs}]
set_input_delay {*}$core -max 500 $traffic_in
set_input_delay {*}$core -min 0 $traffic_in

# clk: desc_ready is not registered at the pin and loads the descriptor output register directly
set_input_delay {*}$core -max 500 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]

# clk: copy reads, pointer returns and holds
set traffic_out [get_ports {copy_valid copy_ptr copy_num copy_cell ret_valid ret_ptr lane_hold enq_hold}]
set_output_delay {*}$core -max 445 $traffic_out
set_output_delay {*}$core -min 0 $traffic_out

# clk: descriptors
set_output_delay {*}$core -max 555 [get_ports {desc_valid desc_data}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data}]

# clk: scan chain inputs
set_input_delay {*}$core -max 500 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]

# clk: scan chain outputs
# Outside shift each scan_out shows the last register of its chain through the chain's exit
# lockup latch, which opens in the low phase of clk. It carries no function; the chip may
# sample it with clk at the next rising edge and can rely on it 100 ps before that edge
# (doc/interface.rst, Port timing).
set_output_delay {*}$core -max 100 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# reg_clk: register port
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr reg_wdata}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_err reg_rdata}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_err reg_rdata}]

# tck: test access port
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tdo]

# Reset pins are asynchronous and each lands on a two-flop synchronizer of its own clock
# (trst_n on the asynchronous clears of the TAP). Bound the wire to one period of that
# clock and drop hold, which has no meaning against an unrelated edge.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# clk, reg_clk and tck are unrelated. Every crossing is a two-flop synchronizer or data held
# steady under a synchronized handshake, so bound each direction to the faster period,
# which keeps the bits of one word together, and drop hold.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
