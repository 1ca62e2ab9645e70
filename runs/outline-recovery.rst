Outline recovery of the top
===========================

Release 1.0.1 took the top's width from four partitions and five 12 um
channels and its height from the 2.5:1 ratio, 361.8 x 144.72 um
(52,360 um2). Its band was 359.6 x 67.0 um and 26.1% used
(``scripts/band_utilization.tcl`` on the 1.0.1 release layout). The outline
goal is now at most 43,500 um2. These runs rebuilt the top on the outline
derived from the band's east-end stack and judged each change at placement
and global route before routing.

Outline
-------

``flow/sculpin_mce_outline.tcl`` finds the partition's and the descriptor
macro's heights by query and stacks them with the core margins, an 8 um
corridor over bank 3's north pins and 14 rows above the macros. The stack is
131.54 um, 488 rows once rounded up, so the die is 329.4 x 131.76 um
(43,402 um2) with 7 um channels and 3 um edge margins. The partition and its
layout are unchanged: its routed DEF kept the sha1 ``efb9f3c3...`` of 1.0 in
every run below, although the scan swap, stitch and ECO scripts that it also
runs changed.

The grid-only IR estimate on the new die, with the bumps laid again at
50 um pitch (7 by 3, 11 VDD and 10 VSS bumps, as before), read 0.29% on VDD
and 0.39% on VSS, against 0.31% and 0.40% on the 1.0.1 die
(``build/layout/sculpin_mce/ir_estimate.log``). The band's denser logic is
judged by the sign-off IR check below.

Runs at placement and global route
----------------------------------

Each run below changed one thing, and the next followed from what its
congestion report, worst paths or picture showed. Slacks are the router's
own figures at SS with the functional constraints, hold at FF; wirelength
and overflow come from the first global route, before repair.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - 1.0.1
     - A
     - B
     - C
     - E
     - final
   * - store between the macros
     - no
     - no
     - registers
     - registers and fan-in
     - as C, 26 um gap
     - as E
   * - worst setup / TNS at placement, ideal clocks (ps)
     - -327.0 / -3689
     - -264.7 / -1832
     -
     - -202.7 / -1573
     - -203.0 / -1576
     - -203.0 / -1576
   * - hold at placement (ps)
     - +9.3
     - +9.2
     -
     - +9.1
     - +9.1
     - +8.7
   * - setup / hold after global route and repair (ps)
     - +18.1 / +10.3
     - +19.4 / +10.3
     - overflow, stopped
     - -2.8 / +10.3
     - +31.4 / +10.6
     - +35.0 / +10.7
   * - global-route wirelength (um)
     - 333,453
     - 322,527
     - 410,487
     - 364,625
     - 362,729
     - 360,950
   * - overflowing gcell edges, largest
     - 0
     - 0
     - 21,934
     - 54, 4
     - 23, 3
     - 11, 3
   * - tightest area
     - 92% at (147, 107)
     - 94% at (116, 100)
     - 300% at (280, 74)
     - 103% at (290, 81)
     - 101% at (269, 82)
     - 101% at (149, 81)
   * - lane nets, half perimeter total / longest (um)
     - 1,988 / 40.9
     - 1,823 / 42.4
     -
     - 3,074 / 45.1
     -
     - 3,527 / 50.6
   * - bank 3 nets, total / longest (um)
     - 6,727 / 68.5
     - 6,050 / 64.9
     -
     - 6,132 / 65.2
     -
     - 6,247 / 74.1
   * - ``clk`` port net at placement (um)
     - 452.9
     - 417.4
     -
     - 432.1
     -
     - 422.2
   * - ``clk`` tree latency, wire (ps, um)
     - 144 to 314, 9,054
     - 117 to 294, 8,338
     -
     - 146 to 342, 10,243
     -
     - 142 to 325, 9,348

The lane, bank 3 and clock figures are from ``scripts/net_groups.tcl`` on
each run's placed DEF: the 284 nets of the lane ports and of their port
buffers, the 199 data nets of ``u_bank3`` with 8 pins or fewer, and the net
of the ``clk`` port. Latency and tree wire are the router's tree report.

A
  The derived outline alone, with the 1.0 macro and pin scripts adapted.
  It placed and routed globally with no overflow and signed off setup
  +35.5 ps and hold +3.0 ps (``signoff run --only slack,electrical,clocks``).
  The picture showed the descriptor store's registers spread west of the
  pair: 271 of its 403 staging and prefetch registers, 132 between the
  macros. R17 wants them between the facing macros, next to their pins.
B
  The store's registers in an inclusive region between and above the pair.
  The router reported 1,624 nets that had to cross into the east end, where
  959 tracks reach, and 2.7% of the die over capacity. The gates in front of
  the registers had stayed west, so every register input crossed.
C
  The region takes the registers and every gate whose loads all lie in the
  store (3,475 cells, 475 um2 before scan), which cuts the crossing nets to
  about 440. The overflow left sat at the gap's mouth in the corridor, where
  store cells in the corridor rows met the wires into bank 3. Its routed
  layout failed one sign-off check, crossings, on a scan-stitch fault (see
  below), and signed off setup +46.6 ps and hold +4.4 ps.
D (not tabled)
  The region starts at the macros' bottom edge, out of the corridor:
  30 edges, largest 3, now inside the 20 um gap beside the west macro's
  pins, at 106%.
E
  The gap widened to 26 um: 23 edges, largest 3, in the corridor under the
  west macro's west edge.
F (not tabled)
  A 3 um channel east of the east macro, with the scan and test pins along
  its whole height, to take their wires out of the corridor: 61 edges,
  largest 4, still under the west macro, and placement 9 ps and 436 ps of
  TNS worse. It was undone.
final
  E with the scan-stitch repair below. After the repair in global routing
  four gcell edges were left one track over (``congestion_repaired.rpt``),
  two at the corridor under the west macro and two over bank 1 at
  (152, 80).

The rule that detailed routing starts with no overflow was not met in the
final run: 11 edges at the first global route and 4 after repair, each one
or two tracks over a capacity of 15 to 26. The overflow is the price of the
store's region: without it (run A) there was none, and every step that
followed moved the last few edges rather than removing them. Detailed
routing finished with 0 violations in under a minute, and so did both ECO rounds.

Lane fan-out grew by about 75% in total half perimeter, because the lane
logic spreads over a band 13 um shallower and the store takes the east end.
The lane port group keeps +71.8 ps of setup at SS in sign-off's terms, where
the 1.0.1 layout had +148.9 ps (``flat_vs_signoff.txt`` of the release run,
``runs/release-1.1.rst``, and ``runs/flat-timing-signoff-terms.rst``).

Scan stitch and a synchronizer stage
------------------------------------

The routed top of run C failed the sign-off crossing check:

.. code-block:: text

   fail synchroniser/u_regs.port_request: u_regs.status_launch[2] to
   u_regs.u_status_sync.first_stage[2]: stage 1 of 2 (...first_stage[2]) must
   feed one flip-flop of its own clock and nothing else, and feeds
   scan_lockup_22_23, u_regs.u_status_sync.second_stage[2]

The stitch moves a synchronizer's first stage away from the end of each
clock's run. In chain 22 every ``reg_clk`` flop looked like a first stage to
that test, so the run ended on one. The run now ends on a flop that is no
synchronizer's own stage, and a group whose ``reg_clk`` run holds only such
stages would give them to another group. The floorplan check fails such a
chain, and reported chain 22 on the failing layout. On the new outline the
first version of the stitch change hit a single-flop run and crashed, which
was mended first.

Hold in scan shift
------------------

The final layout's first sign-off run missed hold in shift at FF by 1.1 ps,
three endpoints from ``u_regs.status_launch`` into ``u_regs.u_status_sync``.
In shift one tester clock drives ``clk`` and ``reg_clk``, and ``reg_clk`` is
delayed to the mean arrival of ``clk``, so these crossings are timed for hold
there alone. The layout's repair reads the functional constraints, where they
are crossings without hold. A second ECO round, ``flow/eco_shift.tcl``, now
times the routed top in shift and repairs hold with the same 5 ps margin: it
found -3.0 ps, rerouted 86 nets with 0 violations and left +10.3 ps. On the
partition it found nothing to repair.

Result
------

The release run (``runs/release-1.1.rst``) rebuilt the final layout byte for
byte and signed it off: setup +80.2 ps and hold +9.9 ps at the top, against
+65.2 and +5.3 ps in 1.0.1; IR drop 1.80% on VDD and 1.53% on VSS, against
1.68% and 1.46%; band utilization 35.5% of 327.2 x 54.0 um, against 26.1%.
The partition's figures did not move.
