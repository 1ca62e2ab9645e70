name,figure,value
mce_bank,bench_cycles,7997
mce_bank,bench_fill_latency_cycles,4
mce_bank,bench_lane_cells_per_cycle,4
mce_bank,bench_release_latency_cycles,7
mce_bank,bench_slot_fill_pct,100
mce_bank,cell_area_um2,1640.31
mce_bank,core_area_um2,5393.43
mce_bank,die_area_um2,5715.36
mce_bank,excepted_endpoints,24
mce_bank,exceptions,11
mce_bank,hold_slack_ns,0.010572
mce_bank,period_ns,1.111
mce_bank,power_mw,34.2808
mce_bank,setup_slack_ns,0.033129
mce_bank,synth_cells,8631
mce_bank,timed_endpoints,22408
mce_bank,wire_length_um,53962.8
mce_bank_1ghz,bench_cycles,8585
mce_bank_1ghz,bench_enq_hold_pct_unstriped,0
mce_bank_1ghz,bench_fill_latency_cycles,4
mce_bank_1ghz,bench_lane_cells_per_cycle,4
mce_bank_1ghz,bench_lane_cells_per_cycle_unstriped,4
mce_bank_1ghz,bench_lane_hold_pct_unstriped,0
mce_bank_1ghz,bench_release_latency_cycles,7
mce_bank_1ghz,bench_slot_fill_pct,100
mce_bank_1ghz,cell_area_um2,1665.78
mce_bank_1ghz,core_area_um2,5393.43
mce_bank_1ghz,die_area_um2,5715.36
mce_bank_1ghz,excepted_endpoints,24
mce_bank_1ghz,exceptions,11
mce_bank_1ghz,hold_slack_ns,0.00985
mce_bank_1ghz,period_ns,1
mce_bank_1ghz,power_mw,37.2043
mce_bank_1ghz,setup_slack_ns,0.034853
mce_bank_1ghz,synth_cells,8628
mce_bank_1ghz,timed_endpoints,22408
mce_bank_1ghz,wire_length_um,54996.6
mce_bank_eco2,bench_cycles,7997
mce_bank_eco2,bench_fill_latency_cycles,4
mce_bank_eco2,bench_lane_cells_per_cycle,4
mce_bank_eco2,bench_release_latency_cycles,7
mce_bank_eco2,bench_slot_fill_pct,100
mce_bank_eco2,cell_area_um2,1661.07
mce_bank_eco2,core_area_um2,5393.43
mce_bank_eco2,die_area_um2,5715.36
mce_bank_eco2,excepted_endpoints,24
mce_bank_eco2,exceptions,11
mce_bank_eco2,hold_slack_ns,0.010571
mce_bank_eco2,period_ns,1.111
mce_bank_eco2,power_mw,34.3029
mce_bank_eco2,setup_slack_ns,0.033128
mce_bank_eco2,synth_cells,8631
mce_bank_eco2,timed_endpoints,22408
mce_bank_eco2,wire_length_um,54113.7
sculpin_mce,bench_cycles,7997
sculpin_mce,bench_fill_latency_cycles,4
sculpin_mce,bench_lane_cells_per_cycle,4
sculpin_mce,bench_release_latency_cycles,7
sculpin_mce,bench_slot_fill_pct,100
sculpin_mce,cell_area_um2,4460.93
sculpin_mce,core_area_um2,16964.1
sculpin_mce,die_area_um2,43401.7
sculpin_mce,excepted_endpoints,10902
sculpin_mce,exceptions,51
sculpin_mce,hold_slack_ns,0.009887
sculpin_mce,max_delays_ns,35.111
sculpin_mce,period_ns,1.111
sculpin_mce,power_mw,165.051
sculpin_mce,setup_slack_ns,0.080151
sculpin_mce,synth_cells,26986
sculpin_mce,timed_endpoints,37088
sculpin_mce,wire_length_um,294118
sculpin_mce_1ghz,bench_cycles,8585
sculpin_mce_1ghz,bench_enq_hold_pct_unstriped,0
sculpin_mce_1ghz,bench_fill_latency_cycles,4
sculpin_mce_1ghz,bench_lane_cells_per_cycle,4
sculpin_mce_1ghz,bench_lane_cells_per_cycle_unstriped,4
sculpin_mce_1ghz,bench_lane_hold_pct_unstriped,0
sculpin_mce_1ghz,bench_release_latency_cycles,7
sculpin_mce_1ghz,bench_slot_fill_pct,100
sculpin_mce_1ghz,cell_area_um2,4657.73
sculpin_mce_1ghz,core_area_um2,16964.1
sculpin_mce_1ghz,die_area_um2,43401.7
sculpin_mce_1ghz,excepted_endpoints,11074
sculpin_mce_1ghz,exceptions,51
sculpin_mce_1ghz,hold_slack_ns,0.007003
sculpin_mce_1ghz,max_delays_ns,35
sculpin_mce_1ghz,period_ns,1
sculpin_mce_1ghz,power_mw,179.322
sculpin_mce_1ghz,setup_slack_ns,0.038084
sculpin_mce_1ghz,synth_cells,26660
sculpin_mce_1ghz,timed_endpoints,37460
sculpin_mce_1ghz,wire_length_um,300214
sculpin_mce_eco1,bench_cycles,8062
sculpin_mce_eco1,bench_fill_latency_cycles,4
sculpin_mce_eco1,bench_lane_cells_per_cycle,4
sculpin_mce_eco1,bench_release_latency_cycles,7
sculpin_mce_eco1,bench_slot_fill_pct,100
sculpin_mce_eco1,cell_area_um2,4504.7
sculpin_mce_eco1,core_area_um2,16964.1
sculpin_mce_eco1,die_area_um2,43401.7
sculpin_mce_eco1,excepted_endpoints,11070
sculpin_mce_eco1,exceptions,51
sculpin_mce_eco1,hold_slack_ns,0.010544
sculpin_mce_eco1,max_delays_ns,35.111
sculpin_mce_eco1,period_ns,1.111
sculpin_mce_eco1,power_mw,165.132
sculpin_mce_eco1,setup_slack_ns,0.041387
sculpin_mce_eco1,synth_cells,26889
sculpin_mce_eco1,timed_endpoints,37424
sculpin_mce_eco1,wire_length_um,298927
sculpin_mce_eco2,bench_cycles,8062
sculpin_mce_eco2,bench_fill_latency_cycles,4
sculpin_mce_eco2,bench_lane_cells_per_cycle,4
sculpin_mce_eco2,bench_release_latency_cycles,7
sculpin_mce_eco2,bench_slot_fill_pct,100
sculpin_mce_eco2,cell_area_um2,4575.06
sculpin_mce_eco2,core_area_um2,16964.1
sculpin_mce_eco2,die_area_um2,43401.7
sculpin_mce_eco2,excepted_endpoints,11070
sculpin_mce_eco2,exceptions,51
sculpin_mce_eco2,hold_slack_ns,0.010839
sculpin_mce_eco2,max_delays_ns,35.111
sculpin_mce_eco2,period_ns,1.111
sculpin_mce_eco2,power_mw,165.354
sculpin_mce_eco2,setup_slack_ns,0.040976
sculpin_mce_eco2,synth_cells,26889
sculpin_mce_eco2,timed_endpoints,37424
sculpin_mce_eco2,wire_length_um,300032
sculpin_mce_eco3,bench_cycles,8062
sculpin_mce_eco3,bench_fill_latency_cycles,4
sculpin_mce_eco3,bench_lane_cells_per_cycle,4
sculpin_mce_eco3,bench_release_latency_cycles,7
sculpin_mce_eco3,bench_slot_fill_pct,100
sculpin_mce_eco3,cell_area_um2,4575.06
sculpin_mce_eco3,core_area_um2,16964.1
sculpin_mce_eco3,die_area_um2,43401.7
sculpin_mce_eco3,excepted_endpoints,11070
sculpin_mce_eco3,exceptions,51
sculpin_mce_eco3,hold_slack_ns,0.010884
sculpin_mce_eco3,max_delays_ns,35.111
sculpin_mce_eco3,period_ns,1.111
sculpin_mce_eco3,power_mw,165.355
sculpin_mce_eco3,setup_slack_ns,0.03889
sculpin_mce_eco3,synth_cells,26914
sculpin_mce_eco3,timed_endpoints,37424
sculpin_mce_eco3,wire_length_um,300279
