Release 1.4 against 2.0
=======================

This file is written by ``scripts/grade_compare.py`` (``make grade-compare``)
on the working build of commit ``7aa3356``, after the sign-off runs with
``--record`` of both 2.0 levels; this paragraph is the only text added to it.

Figures of release 1.4 and release 2.0, read from these files.

.. list-table::
   :header-rows: 1

   * - input
     - 1.4
     - 2.0
   * - partition report
     - ``build/signoff/mce_bank_eco2/report.json``
     - ``build/signoff/mce_bank_1ghz/report.json``
   * - top report
     - ``build/signoff/sculpin_mce_eco3/report.json``
     - ``build/signoff/sculpin_mce_1ghz/report.json``
   * - check figures
     - ``build/checks``
     - ``build/grade/checks``
   * - partition flat timing
     - ``build/layout/eco2/mce_bank/flat_timing.txt``
     - ``build/layout/grade/mce_bank/flat_timing.txt``
   * - top flat timing
     - ``build/layout/eco3/sculpin_mce/flat_timing.txt``
     - ``build/layout/grade/sculpin_mce/flat_timing.txt``

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - figure
     - 1.4
     - 2.0
     - source
   * - setup / hold, partition, func SS
     - +33.1 / +24.6 ps
     - +23.2 / +29.7 ps
     - partition report, ``setup_slack_func_SS_ns``, ``hold_slack_func_SS_ns``
   * - setup / hold, partition, func FF
     - +179.7 / +10.6 ps
     - +180.0 / +10.7 ps
     - partition report, ``setup_slack_func_FF_ns``, ``hold_slack_func_FF_ns``
   * - setup / hold, partition, shift SS
     - +770.1 / +24.6 ps
     - +836.0 / +29.7 ps
     - partition report, ``setup_slack_shift_SS_ns``, ``hold_slack_shift_SS_ns``
   * - setup / hold, partition, shift FF
     - +864.1 / +10.6 ps
     - +895.8 / +10.7 ps
     - partition report, ``setup_slack_shift_FF_ns``, ``hold_slack_shift_FF_ns``
   * - setup / hold, partition, capture SS
     - +33.1 / +24.6 ps
     - +23.2 / +29.7 ps
     - partition report, ``setup_slack_capture_SS_ns``, ``hold_slack_capture_SS_ns``
   * - setup / hold, partition, capture FF
     - +179.7 / +10.6 ps
     - +180.0 / +10.7 ps
     - partition report, ``setup_slack_capture_FF_ns``, ``hold_slack_capture_FF_ns``
   * - setup / hold, partition, mbist SS
     - +33.1 / +24.6 ps
     - +23.2 / +29.7 ps
     - partition report, ``setup_slack_mbist_SS_ns``, ``hold_slack_mbist_SS_ns``
   * - setup / hold, partition, mbist FF
     - +179.7 / +10.6 ps
     - +180.0 / +10.7 ps
     - partition report, ``setup_slack_mbist_FF_ns``, ``hold_slack_mbist_FF_ns``
   * - setup / hold, top, func SS
     - +38.9 / +30.9 ps
     - +33.4 / +31.7 ps
     - top report, ``setup_slack_func_SS_ns``, ``hold_slack_func_SS_ns``
   * - setup / hold, top, func FF
     - +214.4 / +10.9 ps
     - +175.3 / +9.7 ps
     - top report, ``setup_slack_func_FF_ns``, ``hold_slack_func_FF_ns``
   * - setup / hold, top, shift SS
     - +624.2 / +30.9 ps
     - +672.1 / +31.7 ps
     - top report, ``setup_slack_shift_SS_ns``, ``hold_slack_shift_SS_ns``
   * - setup / hold, top, shift FF
     - +758.9 / +10.9 ps
     - +775.3 / +9.7 ps
     - top report, ``setup_slack_shift_FF_ns``, ``hold_slack_shift_FF_ns``
   * - setup / hold, top, capture SS
     - +38.9 / +30.9 ps
     - +33.4 / +31.7 ps
     - top report, ``setup_slack_capture_SS_ns``, ``hold_slack_capture_SS_ns``
   * - setup / hold, top, capture FF
     - +214.4 / +10.9 ps
     - +175.3 / +9.7 ps
     - top report, ``setup_slack_capture_FF_ns``, ``hold_slack_capture_FF_ns``
   * - setup / hold, top, mbist SS
     - +38.9 / +30.9 ps
     - +33.4 / +31.7 ps
     - top report, ``setup_slack_mbist_SS_ns``, ``hold_slack_mbist_SS_ns``
   * - setup / hold, top, mbist FF
     - +214.4 / +10.9 ps
     - +175.3 / +9.7 ps
     - top report, ``setup_slack_mbist_FF_ns``, ``hold_slack_mbist_FF_ns``
   * - flat setup / hold, top, func SS
     - +21.1 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, func FF
     - +220.4 / +10.6 ps
     - +187.6 / +10.7 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, shift SS
     - +633.1 / +32.1 ps
     - +687.4 / +31.4 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, shift FF
     - +767.6 / +11.1 ps
     - +788.6 / +10.7 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, capture SS
     - +21.1 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, capture FF
     - +220.4 / +10.6 ps
     - +187.6 / +10.7 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, mbist SS
     - +21.1 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, top, mbist FF
     - +220.4 / +10.6 ps
     - +187.6 / +10.7 ps
     - ``flat_timing.txt`` of the top
   * - flat setup / hold, partition, func SS
     - +29.4 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, func FF
     - +180.2 / +10.6 ps
     - +179.7 / +10.8 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, shift SS
     - +768.4 / +32.1 ps
     - +835.2 / +31.4 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, shift FF
     - +867.3 / +12.5 ps
     - +898.4 / +12.0 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, capture SS
     - +29.4 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, capture FF
     - +180.2 / +10.6 ps
     - +179.7 / +10.8 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, mbist SS
     - +29.4 / +24.8 ps
     - +16.7 / +30.1 ps
     - ``flat_timing.txt`` of the partition
   * - flat setup / hold, partition, mbist FF
     - +180.2 / +10.6 ps
     - +179.7 / +10.8 ps
     - ``flat_timing.txt`` of the partition
   * - core clock period, partition / top
     - 1111 / 1111 ps
     - 1000 / 1000 ps
     - both reports, ``period_clk_ns``
   * - synthesized cells, partition / top
     - 8,631 / 26,914
     - 8,563 / 26,732
     - both reports, ``synth_cells`` (the top's without its partitions)
   * - logic cells, every level
     - 61,364
     - 60,910
     - top report, ``all_levels_cells``
   * - placed cells, partition / top
     - 10,018 / 34,427
     - 10,002 / 34,563
     - both reports, ``placed_cells``
   * - cell area, partition / top
     - 1,661.1 / 4,575.1 um2
     - 1,667.6 / 4,648.1 um2
     - both reports, ``cell_area_um2``
   * - utilization, partition / top
     - 57.35 / 172.43%
     - 57.47 / 172.86%
     - both reports, ``utilisation_pct`` (macros included)
   * - band utilization, top
     - 36.2%
     - 36.6%
     - ``band_utilization.figures``, ``band_utilization_pct``
   * - SLVT share of cells, partition / top / design
     - 0.69 / 12.89 / 6.33%
     - 2.39 / 18.79 / 9.99%
     - ``vt_share.figures``, ``slvt_cell_pct_*``
   * - hold-buffer share of area, partition / top / design
     - 1.84 / 2.95 / 2.29%
     - 2.01 / 2.96 / 2.40%
     - ``hold_buffers.figures``, ``hold_buffer_area_pct_*``
   * - power at the workload, TT, partition / top
     - 34.30 / 165.36 mW
     - 37.21 / 179.27 mW
     - both reports, ``power_mw``
   * - leakage at the workload, TT, partition / top
     - 0.649 / 0.847 mW
     - 0.650 / 0.880 mW
     - both reports, ``leakage_power_mw``
   * - static IR drop, VDD, partition / top
     - 0.26 / 1.80%
     - 0.28 / 1.96%
     - both reports, ``ir`` item ``drop/VDD``
   * - static IR drop, VSS, partition / top
     - 0.24 / 1.53%
     - 0.26 / 1.66%
     - both reports, ``ir`` item ``drop/VSS``
   * - clk mean insertion, func SS / FF, partition
     - 162.6 / 92.9 ps
     - 159.6 / 91.3 ps
     - partition report, ``clock_arrival_clk_func_*_ns``
   * - clk mean insertion, func SS / FF, top
     - 288.2 / 166.4 ps
     - 279.9 / 159.4 ps
     - top report, ``clock_arrival_clk_func_*_ns``
   * - clock latency, latest clock, partition / top
     - 162.6 / 300.4 ps
     - 159.6 / 281.0 ps
     - both reports, ``clock_latency_ns``
   * - clock skew, partition / top
     - 13.6 / 102.4 ps
     - 15.7 / 68.6 ps
     - both reports, ``clock_skew_ns``
   * - port register skew, partition / top
     - 8.4 / 20.4 ps
     - 7.7 / 16.2 ps
     - both reports, ``port_skew_ns``
   * - clock slew at TT, partition / top
     - 28.3 / 59.7 ps
     - 24.0 / 57.8 ps
     - both reports, ``clock_slew_ps``
   * - scan chain length, shortest / longest
     - 420 / 423 flops
     - 421 / 422 flops
     - ``chain_lengths.figures``, ``scan_chain_min``, ``scan_chain_max``
   * - scan chain spread
     - 0.71%
     - 0.24%
     - ``chain_lengths.figures``, ``scan_chain_spread_pct``
