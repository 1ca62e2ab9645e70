First full sign-off
===================

The routed partition went through six whole sign-off runs, each with
``signoff run signoff/mce_bank.toml --out build/signoff-mce_bank`` on eight
cores, of 9 to 13 minutes each, and the top through five of 31 to 39
minutes, one of them stopped early.

Partition, run 1
----------------

Timing, clocks, routing, DRC and LVS passed on the first routed partition.
The bench could not be built, and two electrical and structural items failed:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 75 s
        error run: the bench does not build: %Error-MODMISSING: rtl/common/mce_sram_desc.v:45:5:
        Cannot find file containing module: 'fakeram_256x64'
   FAIL  electrical   24 of 25 items passed, 154 s
        fail port_buffers: 12 ports meet logic with no buffer or pad between: cfg_valid,
        enq_valid, mbist_start, req_valid, scan_out[0] and 7 more
   FAIL  structure    4 of 6 items passed, 44 s
        fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_exit, ...

The partition is tested where it stands, by the top's bench, so its
configuration also needs the models of the top's two memories. The ports
that drive or read logic directly had no buffer of their own, and the lockup
latches that the layout adds were not listed. The configuration now names
both memory models and allows the ``scan_lockup_*`` latches, and placement
puts a buffer on every switching port.

Partition, run 2
----------------

The bench, gate simulation, coverage and electrical checks then passed, and
the run failed on static IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 644 s
        fail drop/VDD: 0.803 % (at most 0.4), 5.62 mV at g_sub[2].u_subbank.u_counters.u_macro (40.63, 18.048)
        fail drop/VSS: 0.83586 % (at most 0.4), 5.85 mV at g_sub[2].u_subbank.u_counters.u_macro (40.63, 17.664)

The five register files drew 3.4 to 5.9 mV, the worst cell 2.1 mV. Each file
is 8.36 um wide and takes its supply through the M5 straps that cross it,
which at a pitch of 5.4 um are one or two of each net, with single cuts to
the M6 straps. A grid-only estimate on the routed partition, with the files at
1.5 mW and the cells' 26.7 mW spread by area, read 0.77% and 0.69%, near
sign-off's figures. In that estimate M5 at 2.7 um gave 0.30% and 0.29%, and
M5 and M6 both at 2.7 um gave 0.22% and 0.22%. Wider M5 straps of 0.216 um
at 2.7 um left VDD at 0.29%, limited by the rails. The partition's M5 and M6
straps now stand 2.7 um apart. M6 carries no signal in the partition, and the denser M5
left detailed routing clean.

Partition, run 3
----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 572 s
        note: static, with ideal supplies: VDD over its 27 pin shapes on M6; VSS over its 27 pin shapes on M6
   FAIL  structure    6 of 7 items passed, 40 s
        fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[0], ...
   FAIL  mutants      1 of 2 items passed, 757 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  record       17 of 19 items passed, 0 s
        fail setup_slack_ns: 0.067195, recorded as 0.043945 (within 0.0222)
   SIGNOFF FAIL mce_bank (not signed off): 25 passed; failed: mutants, structure, record

Every layout, timing and deck check of the partition passed. What fails is
not the layout's. The 33 unread inputs are ``cfg_wdata[31:0]``, since the
bank counters clear on any write and never read the data, and
``test_mode``, which the partition does not use. The mutant survivors lie in
the MBIST engine and the register file wrapper. The record was written by
run 2 (``--record``), and the grid change and a longer bench run moved setup
slack and ``bench_cycles`` past it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup slack, worst mode at SS (ps)
     - +58.1
     - +43.9
     - +67.2
   * - hold slack, worst mode at FF (ps)
     - +6.4
     - +11.0
     - +9.1
   * - port skew / clock skew (ps)
     - 13.5 / 20.2
     - not read
     - 21.0 / 29.1
   * - clock slew at TT (ps)
     - 24.5
     - not read
     - 30.2
   * - IR drop VDD / VSS
     - not run
     - 0.80% / 0.84%
     - 0.27% (worst of both)
   * - power at the workload (mW)
     - not run
     - 34.2
     - 34.1
   * - cell area (um2), placed cells
     - 1,432.6, 8,838
     - 1,442.0, 9,000
     - 1,440.7, 8,992
   * - DRC, router markers
     - 0, 0
     - 0, 0
     - 0, 0

The flow's own timing of the routed partition read +63.0 ps of setup and
+9.2 ps of hold before run 3. The flow was run again with the later changes
to the top's scripts, and gave the partition the same DEF. A fourth run, with
``--record``, gave the same figures and the same two failures, mutants and
unread inputs, and wrote the partition's rows of ``signoff.csv``.

Top, run 1
----------

The top was timed with the partition's routed views, and all its timing,
clock, electrical, routing, LVS and DRC checks passed:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 744 s
   PASS  clocks       44 of 44 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1783 s
   FAIL  placement    3 of 4 items passed, 48 s
        fail legal: check_placement: padding (4): u_bank0, u_bank1 and 2 more
   FAIL  crossings    10 of 13 items passed, 272 s
        fail unlisted/func: 3 crossings with no [[crossing]] entry: scan_lockup_5_exit (reg_clk)
        to u_bank0.scan_in[5] (clk), ...
   FAIL  ir           0 of 2 items passed, 1031 s
        fail drop/VDD: 2.3047 % (at most 2), 16.1 mV at g_lane[0].u_session.u_table.u_macro (168.185, 124.176)
        fail drop/VSS: 2.562 % (at most 2), 17.9 mV at g_lane[0].u_session.u_table.u_macro (168.185, 123.792)
   SIGNOFF FAIL sculpin_mce (not signed off): 20 passed; failed: mutants, equiv, rtl, crossings,
     placement, ir, constrained, exceptions, levels, record

Three of the faults were the layout's:

* The ECO locked every unchanged instance around legalization and unlocked
  them as placed cells, so the partitions left it as movable cells, which
  OpenROAD's placement check refuses. The ECO now locks only cells that were
  placed, and macros keep their fixed status. A DEF with one partition made
  fixed by hand passed the check for that partition.
* The stitch walked each top segment's clocks in name order, so the three
  segments with ``reg_clk`` flops ended on them and entered partition 0
  (``clk``) from a ``reg_clk`` lockup latch. The partition is a black box at
  the top, so no scan mux hides that hop. The core clock now comes last in
  every segment, and the clock change lies between two top flops, behind a
  scan mux.
* The middle of the band, where the four session tables (2.55 mW each in
  sign-off's power) stand among the lane logic, dropped 16 to 18 mV. A
  grid-only estimate with sign-off's instance power read 2.78% and 3.24%
  for the top's grid, 25% above sign-off. In that estimate denser M5 or M6
  moved nothing, M7 at 5.4 um gave 2.27% and 2.83%, and M7 1.088 um wide at
  5.4 um with M8 and M9 at their widest (2.0 um) gave 1.56% and 1.93%. The
  top now has that grid. M7 keeps over half its tracks, and the top routes
  on 4% of them.

The other failures are not the layout's. ``scan_out`` has a false path and
no output delay in the top's func, capture and mbist constraints, and the
partition's views have no arc to ``scan_out``, so the false path matches
nothing (``constrained`` and ``exceptions``). ``equiv`` and ``rtl`` compared
the partitions' ``scan_in`` pins, which the RTL feeds straight from the
``scan_in`` ports. The ``[[inserted]]`` entry now names those pins too. ``levels``
found no partition run on the partition's GDS, since the GDS had been
written again with a new time stamp, and the GDS is now written only when
its inputs change. ``record`` had no row for the top, and the pending row for
the top's mutants no longer covers a failure.

.. list-table::
   :header-rows: 1

   * - figure
     - top, run 1
   * - setup slack, worst mode at SS (ps)
     - +94.1
   * - hold slack, worst mode at FF (ps)
     - +8.0 (shift), +10.3 (func)
   * - port skew / clock skew (ps)
     - 8.5 / 38.2
   * - clock slew at TT (ps), latency (ps)
     - 27.9, 286
   * - power of the top's own cells and memories (mW)
     - 27.8
   * - IR drop VDD / VSS
     - 2.30% / 2.56%
   * - cell area (um2), placed cells
     - 4,378.3, 33,233
   * - DRC, router markers
     - 0, 0

Top, run 2
----------

The second run had the fixes above, and the top's constraints had meanwhile
given ``scan_out`` a zero output delay in place of the false path. It passed
``placement`` and ``mutants``, and failed on:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 401 s
        fail reset/rst_n: reg_rst_n to u_reg_reset.first_stage: stage 1 of 2 (u_reg_reset.first_stage)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_0, ...
   FAIL  ir           1 of 2 items passed, 1046 s
        fail drop/VSS: 2.4016 % (at most 2), 16.8 mV at g_lane[1].u_session.u_table.u_macro (168.185, 112.368)
   FAIL  drc          3 of 4 items passed, 1902 s
        fail rule/M7.W.2: 101 of 'Max. horizontal width of M7 : 640nm' at (140.78, 70.02) in sculpin_mce, ...
   FAIL  slack        81 of 84 items passed, 535 s
        fail output_setup/func/SS: -0.075546 ns (at least 0), u_bank0/scan_out[1] to scan_out[1];
        2 of 327 endpoints miss, by 0.1304 ns in all

* With ``reg_clk`` first in each segment, the stitch's rule that keeps a
  synchronizer's first stage off a segment's end no longer covered the end
  of the ``reg_clk`` run, where the chain now leaves for a lockup latch. The
  rule now applies at the end of every clock's run.
* Run 1 had drawn no power for the partitions, since their own run did not
  match their GDS. With 34 mW a partition the partitions' supply points
  dropped as far as the session tables, and the wider M7 had gained little.
  The bump plan had only two rows of seven, because the count took whole
  pitches of the die, where three rows of pads fit in its 140 um height. In
  the grid-only estimate with the partitions loaded, three rows of bumps
  took VSS from 1.93% to 1.42%, and M8 and M9 at their closest spacing (2.0
  um every 6 um) to 1.33%.
* The deck allows M7 no wider than 0.64 um. M7 is now 0.544 um every 2.7
  um, which the estimate put at 1.41% and 1.31%.
* The new zero budget on ``scan_out`` times the partition's exit lockup
  latch, which opens on the falling edge, across the die to the east edge.
  The flow now repairs that path with the rest.

The ``[[inserted]]`` entry cannot name partition pins as ports, so ``equiv``
and ``rtl`` stopped at once. The partitions' ``scan_in`` pins are now held at 0
instead, as ``scan_en`` is, since they only matter in shift. ``sdc`` asks for a
``[[timing.port]]`` entry that gives ``scan_out`` its zero budget in func,
capture and mbist, which is the specification's to give. ``levels`` failed
because the partition's own run fails (mutants and unread inputs).

Top, run 3
----------

The third run judged the layout with three rows of bumps, M7 at 0.544 um
every 2.7 um, the stitch rule applied at the end of every clock's run and the
repaired ``scan_out`` paths. Every timing, layout, power and deck check
passed, with setup +49.5 ps, hold +5.8 ps, clock skew 38.7 ps, port skew
8.9 ps and 164.2 mW on the workload. It failed on two items:

.. code-block:: text

   PASS  ir      drop/VDD: 1.6607 % (at most 2), 11.6 mV at g_lane[1].u_session.u_table.u_macro
                 drop/VSS: 1.605 % (at most 2), 11.2 mV at g_lane[3].u_session.u_table.u_macro
   FAIL  sdc     output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no
                 [[timing.port]] gives output_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
   FAIL  levels  mce_bank: build/signoff-mce_bank/report.json says FAIL

The zero budget of ``scan_out`` outside shift is now stated by a
``[[timing.port]]`` entry in the top's configuration. ``levels`` waits for a
passing run of the partition, whose last run failed on its unread inputs
before they were listed. Neither has been run again yet.

Partition, run 5
----------------

A whole run with ``--record`` on the same layout passed every check of the
partition. It failed only because the pending row for ``structure`` still
stood after the unread inputs had been listed:

.. code-block:: text

   FAIL  structure    pending/*: nothing fails under the pending row mce_bank:structure: remove the row

The row is removed.

Partition, run 6
----------------

The same layout, without ``--record``, so that the figures were held to the
recorded ones:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition is signed off on this GDS, in 12 minutes on eight cores.

Top, runs 4 and 5
-----------------

Run 4, on the same layout as run 3, failed on the entry for scan hops into
the partitions that had been added after run 2:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 256 s
        fail other/scan_lockup_*: scan_lockup_*: matches no crossing that an earlier entry has not taken

Since the stitch puts the core clock last in every segment, no chain enters
a partition from ``reg_clk``, and the entry names nothing. It was taken out
and run 4 stopped. Run 5, again on the same layout and with partition run 6
passing, read:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 331 s
   OPEN  sdc          37 of 40 items passed, 1469 s
        fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: [0, 0] ns
        against the mean clock arrival at SS (max above 0) [open: ...]
   FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row sculpin_mce:levels: remove the row
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL sculpin_mce (not signed off): 28 passed; failed: levels; open: sdc

Every check of the top passes but two that the layout does not decide. The
partition's level check passes, and only its stale pending row fails. The
``scan_out`` entry states a zero budget that the check still reads as a
maximum delay of 0, which the specification has to settle. Figures are those
of run 3. Run 5 took 39 minutes on eight cores.

