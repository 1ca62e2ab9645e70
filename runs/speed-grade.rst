Speed grade at 1.0 GHz
======================

Release 2.0 runs ``clk`` at 1000 ps on the function, outlines and pins of
1.4. This record gives the gap read from 1.4, then each run that decided
something, in order. Flow figures are the stage reports' worst slack over
SS and FF (``summary:`` lines); sign-off figures come from the sign-off
command.

Gap at 1000 ps
--------------

Release 2.0 runs ``clk`` at 1000 ps, 111 ps less than release 1.4. The port
budgets keep their absolute figures, the partition keeps its 276 ps at each
port, and the reset and crossing bounds shrink with the period
(``doc/plan.rst``, 1.0 GHz grade, Budgets at 1000 ps). The gap was read from
the routed 1.4 databases:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - timed with
   * - partition
     - ``build/layout/eco2/mce_bank`` (``mce_bank_eco2``)
     - its netlist and ``final.spef``
   * - top
     - ``build/layout/eco3/sculpin_mce`` (``sculpin_mce_eco3``)
     - its netlist and ``final.spef``, the partition's SS view
   * - flat
     - both
     - both netlists, each partition's ``final.spef`` read under its instance

The partition folder beside the top (``build/layout/eco3/mce_bank``) holds
the same netlist, SPEF and views as ``eco2``, byte for byte.

You run the measurement with ``make grade-gap``. ``scripts/grade_gap.tcl`` times one level, or the
flat design, at SS in func, capture or mbist with the 1.4 grade file
(``constraints/grade_900.sdc``). It writes every setup endpoint under the
threshold with its startpoint, path group, clock edges and the worst slack
at the outputs of its register and at the inputs of the launching one, and
it reports the worst path into each of them with the clock paths expanded.
``scripts/grade_gap.py`` sorts the endpoints into cones by the instance
names of endpoint and startpoint, gives each endpoint's slack at 1000 ps,
and summarizes the stages of the worst path of each cone. Every result is in
``build/gap``, and ``gap.txt`` holds the full tables.

Margin
~~~~~~

The threshold is 141 ps, the 111 ps that the period takes and a margin of 30
ps. The level and flat runs read the router's parasitics (``final.spef``),
as flat timing does. The sign-off command extracts its own from the routed
database, and with those the worst setup reads 17.8 ps better at the top and
3.7 ps better at the partition (see Against the sign-off reports). The
margin covers that spread and leaves about 12 ps for what closure moves, of
which the 1.4 metal-only change alone took 3.8 ps (Metal-only ECO, Cost). An
endpoint within 30 ps of 0 ps at 1000 ps is therefore at risk even where it
passes.

Slack at 1000 ps
~~~~~~~~~~~~~~~~

The period does not take the same amount from every endpoint. The script
takes from each endpoint's slack:

.. list-table::
   :header-rows: 1

   * - path
     - taken at 1000 ps
   * - ``clk`` register to register, and every port of the top
     - 111 ps
   * - launched on the falling edge of ``clk`` (``scan_out`` through a
       partition's exit lockup latch)
     - 55.5 ps
   * - maximum delay equal to the period (``rst_n``, clock crossings)
     - 111 ps
   * - a port of the partition, timed on the partition alone
     - 0 ps
   * - ``reg_clk`` and ``tck`` alone
     - 0 ps

A port of the partition keeps its 276 ps, and the top's side of the boundary
takes the loss instead. That side shows up in the top and flat runs.

The rule was checked by timing the same databases with the committed
constraints at the 2.0 period (``make grade-gap-preview``, func, grade file
``constraints/grade_1000.sdc``). Every endpoint that both runs list has the
slack that the rule predicts:

.. list-table::
   :header-rows: 1

   * - level
     - endpoints in both runs
     - largest difference
     - worst predicted
     - worst timed
   * - partition
     - 471
     - 0.00
     - -81.64
     - -81.64
   * - top
     - 824
     - 0.01
     - -89.91
     - -89.92
   * - flat
     - 2079
     - 0.01
     - -89.91
     - -89.92

No endpoint under 30 ps at 1000 ps is missing from either run.

Cones
~~~~~

Func, capture and mbist give the same endpoints and slacks at every level,
except that capture has no endpoint in the core reset cone, since
``test_mode`` takes ``rst_n`` around its synchronizer. The flat run gives
the same worst slack as the level run for every cone to 0.1 ps except the
partition ``scan_out`` cone (88.0 ps flat, 86.8 ps at the top), and four
times the partition's endpoints. The table gives the level runs in func at
SS, in ps, worst first. The last column repeats the level run with the
parasitics of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 34 11 10 10 10 10 15

   * - cone
     - level
     - endpoints
     - below 0 ps at 1000 ps
     - worst at 1111 ps
     - worst at 1000 ps
     - at 1000 ps, sign-off's parasitics
   * - ``u_regs.access_addr`` into ``drops_credit_count``
     - top
     - 32
     - 32
     - 21.1
     - -89.9
     - -72.1
   * - ``u_regs`` event counters, increment
     - partition
     - 96
     - 94
     - 29.4
     - -81.6
     - -77.9
   * - slot decode into event counters
     - partition
     - 30
     - 30
     - 49.4
     - -61.6
     - -57.2
   * - sub-bank conflict counters
     - partition
     - 22
     - 22
     - 55.5
     - -55.5
     - -43.5
   * - ``desc_ready`` into the descriptor output register
     - top
     - 134
     - 54
     - 72.2
     - -38.8
     - -25.8
   * - counter file into release returns
     - partition
     - 107
     - 57
     - 74.0
     - -37.0
     - -30.9
   * - ``u_regs`` read data into ``core_rdata``
     - top
     - 14
     - 5
     - 77.6
     - -33.4
     - -12.8
   * - session table into admission
     - top
     - 84
     - 7
     - 78.2
     - -32.8
     - -29.9
   * - ``scan_in`` into scan inputs
     - top
     - 3
     - 1
     - 79.8
     - -31.2
     - -8.3
   * - slot decode into sub-bank conflicts and the counter file
     - partition
     - 25
     - 23
     - 86.0
     - -25.0
     - -13.7
   * - session table into bucket levels and tokens
     - top
     - 489
     - 20
     - 93.3
     - -17.7
     - -12.2
   * - request pointer into sub-bank conflicts
     - partition
     - 7
     - 3
     - 100.4
     - -10.6
     - +1.6
   * - core reset into the descriptor memory test
     - top
     - 8
     - 1
     - 102.8
     - -8.2
     - +7.8
   * - bucket refill tick into bucket levels and tokens
     - top
     - 5
     - 1
     - 109.6
     - -1.4
     - +5.6
   * - slot decode into the skid buffer
     - partition
     - 13
     - 0
     - 117.1
     - +6.1
     - +15.3
   * - sub-bank flags into event counters
     - partition
     - 8
     - 0
     - 121.7
     - +10.7
     - +15.0
   * - ``u_regs.access_addr`` into the other event counters
     - top
     - 26
     - 0
     - 122.3
     - +11.3
     - +21.3
   * - counter file read-modify-write
     - partition
     - 6
     - 0
     - 127.3
     - +16.3
     - +18.9
   * - ``scan_in`` into the ``reg_clk`` registers, maximum delay
     - top
     - 4
     - 0
     - 130.8
     - +19.8
     - +15.9
   * - descriptor stage counters
     - top
     - 5
     - 0
     - 131.3
     - +20.3
     - over +30
   * - session table into the crossbar
     - top
     - 1
     - 0
     - 135.4
     - +24.4
     - over +30
   * - ``desc_data`` output
     - top
     - 2
     - 0
     - 135.7
     - +24.7
     - +22.1
   * - partition ``scan_out`` through the exit lockup latch
     - top
     - 17
     - 0
     - 86.8
     - +31.3
     - +24.2
   * - partition inputs into their registers
     - partition
     - 61
     - 0
     - 69.8
     - +69.8
     - +69.2
   * - ``scan_in`` into partition scan inputs
     - partition
     - 8
     - 0
     - 71.5
     - +71.5
     - +71.1
   * - partition registers into outputs
     - partition
     - 88
     - 0
     - 111.3
     - +111.3
     - +113.6

Paths and means
~~~~~~~~~~~~~~~

The means below are taken in this order: synthesis at 1000 ps with SLVT
cells available, SLVT and sizing on the critical cones, the partition's
boundary budget, useful skew where a report shows a one-sided path, and RTL
restructuring within the cycle last. No register stage may be added
(``doc/plan.rst``, 1.0 GHz grade). SLVT is 6.33% of the cells in 1.4 against
a limit of 28%, so swaps are not short of room. The boundary budget helps
none of the cones below. Every failing cone lies inside one level, and the
partition's port paths keep at least 69.8 ps at 1000 ps. Only the
``scan_out`` paths cross a partition pin within 141 ps in the top and flat
runs, and they keep 31.3 ps at 1000 ps on the 1.4 partition, whose exit latches
and port buffers are RVT.

Useful skew is named only where the register at the far end of the path has
room: the worst slack at the outputs of the capturing register (downstream)
or at the inputs of the launching one (upstream), each less the 111 ps that
the period takes there too. Every later capture clock costs hold into that
register, which must be checked at FF. The capture clock of every failing
cone's worst path arrives 25 to 46 ps before its launch clock. Much of that
is the 5% derate on both clock paths, of which pessimism removal returns
only the common part. On the top's worst path it accounts for 29 of the 46
ps, and the tree for 17 ps.

``u_regs.access_addr`` into ``drops_credit_count`` (top, -89.9 ps).
``access_addr[13]`` launches from an ``SDFHx1`` RVT flop in 136.9 ps into
five loads at 94 ps slew. Twenty stages follow, 17 of them SLVT, made of the
gates that the 1.2 functional ECO added to the routed 1.1 top
(``eco1_cell*``), with a select fanned out to 33 loads by an ``AND2x6`` and
to 35 loads by a ``CKINVDCx20``. Cells take 803 ps and wire 47 ps. Synthesis
at 1000 ps meets this logic for the first time as a whole, and should take
the compare and the 35-way select apart. The launch flop comes next: SLVT
flops elsewhere launch in 50 to 61 ps (``refill_tick``, ``slot_dec_valid``),
so a swap and upsizing can recover up to about 85 ps on their own.
``drops_credit_count`` has 389 ps downstream (278 ps at 1000 ps), so this
path is one-sided and a later capture clock is allowed if the first two fall
short.

``u_regs`` event counters, increment (partition, -81.6 ps, 94 of 96
endpoints below 0). ``g_counter[3].value[0]`` (``SDFHx1`` RVT, 95.6 ps)
feeds a serial chain of 15 ``OR`` gates that forms the carry of the 32-bit
increment, and then an ``OR2x6`` that drives 26 loads. Of 23 stages, 11 are
RVT, 11 LVT and 1 SLVT, at about 40 ps each, with 3 ps of wire. This is
logic depth on slow cells. Synthesis at 1000 ps with SLVT should build the
carry as a tree, and SLVT on the chain as it stands takes about a quarter
off each stage: in these reports an ``OR2x2`` at 1 to 3 fF takes 43.6 ps in
RVT, 32.7 ps in LVT and 26.5 ps in SLVT. Skew does not help: ``value[0]``
both starts the worst path and ends a path with 35.3 ps. A carry-lookahead
written into the counter is the last resort.

Slot decode into event counters (partition, -61.6 ps, all 30 endpoints).
``u_req_in.slot_dec_valid`` (already SLVT, 61.3 ps) runs through the same
kind of serial ``OR`` chain, 23 stages with 12 LVT and 10 RVT, and reaches
an ``AND2x6`` RVT that drives 39 loads in 66.4 ps. The means are those of
the counters: synthesis at 1000 ps, then SLVT on the chain and a stronger
driver or a split of the 39-load enable. ``slot_dec_valid`` has 555 ps
upstream but the counters downstream have 118 ps, 7 ps at 1000 ps, so skew
has no room at either end.

Sub-bank conflict counters (partition, -55.5 ps, all 22 endpoints).
``conflict_front[2]`` launches from an ``SDFHx1`` RVT flop in 147.6 ps into
10 loads at 149 ps slew, and two ``INVx1`` later drive 12 and 11 loads at 97
and 106 ps slew. Sixteen of the 17 stages are RVT. The path is weak drivers
on wide nets. Sizing of the launch flop and of the two inverters, with SLVT
on the rest, should close it after synthesis at 1000 ps. Both ends have 83
to 86 ps, which the period takes, so skew has no room.

``desc_ready`` into the descriptor output register (top, -38.8 ps, 54 of 134
endpoints). ``desc_ready`` stays unregistered at the pin
(``doc/interface.rst``), so only SLVT, sizing and the placement of the
register it loads apply. Inside the block the path spends 66.1 ps in the RVT
input buffer ``input5806``, 50.9 ps in the RVT hold buffer ``hold12982``,
about 110 ps in a rebuffer tree with 26, 23 and 21 loads that reaches all
134 registers, and 67.9 ps in an ``AO33x2`` RVT near its end. SLVT for the
input buffer and the ``AO33``, a stronger tree, and the ``near_data`` and
``far_data`` registers placed nearer the pin should recover the 39 ps
between them. The hold buffer stays unless hold at FF keeps 10 ps without
it.

Counter file into release returns (partition, -37.0 ps, 57 of 107
endpoints). The path starts at the read port of the register file
``g_sub[0].u_subbank.u_counters.u_macro``, which takes 239.8 ps from its
clock (its typical view with the doubled derate), and has 17 stages, 10 of
them RVT, to ``u_release.g_return[4].entry_ptr``. The memory's delay is
fixed, so SLVT on the 10 RVT stages, which synthesis at 1000 ps should also
choose, is the means. The macro has 124.6 ps upstream, 13.6 ps at 1000 ps,
so an earlier memory clock has almost no room.

``u_regs`` read data into ``core_rdata`` (top, -33.4 ps, 5 of 14).
``access_addr[12]`` again launches from an ``SDFHx1`` RVT flop in 139.1 ps,
and 9 of the 15 stages are RVT, among them an ``OA332x1`` at 99.0 ps and
``AND5x1`` gates at 75 to 85 ps. The launch flop shared with the
``drops_credit_count`` cone and SLVT on the RVT stages close it.

Session table into admission (top, -32.8 ps, 7 of 84). The
``fakeram7_64x28`` of ``g_lane[2].u_session`` takes 239.8 ps to
``rd_out[10]``, which fans out to 13 loads, and 22 stages follow, 7 of them
RVT (``OA21``, ``AO21``, ``OA22``, ``AO331`` and ``AO32`` gates at 34 to 57
ps). SLVT on those seven is the means. The memory has 516 ps upstream (405
ps at 1000 ps), so the path is one-sided, and an earlier memory clock is
allowed where hold from ``rd_out`` at FF permits. It would help the bucket
cone below as well.

``scan_in`` into scan inputs (top, -31.2 ps, 1 of 3). ``scan_in[7]`` crosses
the die to ``u_buckets.g_bucket[47].level[7]/SI`` through five RVT buffers
of 60 to 69 ps and 55 ps of wire. The path carries data only while shifting,
but the timer times it in func and capture as well, with ``scan_en`` held at
0. SLVT on the five buffers closes it.

Slot decode into sub-bank conflicts and the counter file (partition, -25.0
ps, 23 of 25). This is the ``slot_dec_valid`` chain of the event counters
into ``conflict_count``, with 13 LVT and 8 RVT stages and an ``AO22x1`` LVT
of 84.9 ps. SLVT and synthesis at 1000 ps close it with the counters.

Session table into bucket levels and tokens (top, -17.7 ps, 20 of 489). The
same session memory, 239.8 ps, feeds 21 stages of which 18 are already SLVT,
through an ``INVx13`` with 16 loads. Little is left for SLVT, so the earlier
memory clock of the admission cone, which has 405 ps upstream at 1000 ps, is
the means here, with sizing of the two RVT gates.

Request pointer into sub-bank conflicts (partition, -10.6 ps, 3 of 7), core
reset into the descriptor memory test (top, -8.2 ps, 1 of 8) and bucket
refill tick into bucket levels and tokens (top, -1.4 ps, 1 of 5). The first
has 13 LVT and 5 RVT stages and an ``AO33x2`` RVT at 80.8 ps. The second
runs ``u_core_reset.second_stage`` through a buffer tree of eight stages,
five of them RVT, with 44.5 ps of wire across the top to the March address
registers of ``u_desc.g_macro[0]``. The third has 26 stages, 9 RVT and 7
LVT, through a chain of five full adders. SLVT on the RVT stages closes each
of them.

The eight cones between 0 and 30 ps at 1000 ps (slot decode into the skid
buffer to ``desc_data``) are at risk only. Each has RVT or LVT stages left
and will be met by the same synthesis and swaps.

Hold
~~~~

Hold checks an edge against the same edge, so the period does not enter it.
The preview confirms this on the same databases, in func:

.. list-table::
   :header-rows: 1

   * - level
     - SS, 1111 ps
     - SS, 1000 ps
     - FF, 1111 ps
     - FF, 1000 ps
   * - partition
     - 24.80
     - 24.80
     - 10.56
     - 10.56
   * - top
     - 33.12
     - 33.12
     - 11.13
     - 11.13
   * - flat
     - 24.80
     - 24.80
     - 10.56
     - 10.56

The sign-off reports of 1.4 give 24.6 and 30.9 ps at SS and 10.6 and 10.9 ps
at FF for the partition and the top. Hold needs no change for the grade
beyond what the setup fixes take from it.

Against the sign-off reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level runs read the same netlists as the sign-off command but the
router's parasitics. Their worst setup against ``setup.rpt`` of
``build/signoff/mce_bank_eco2`` and ``build/signoff/sculpin_mce_eco3``, in
ps, is the same in func, capture and mbist:

.. list-table::
   :header-rows: 1

   * - level
     - grade gap
     - sign-off
     - difference
     - grade gap with sign-off's parasitics
   * - partition
     - 29.36
     - 33.10
     - -3.74
     - 33.13
   * - top
     - 21.09
     - 38.90
     - -17.81
     - 38.89

With the parasitics that the sign-off command extracted
(``parasitics/SS.spef`` of each sign-off folder), the runs agree with the
reports to the 0.1 ps that they print, and list exactly the endpoints that
the sign-off command's ``sta.tsv`` gives under 141 ps (466 in the partition,
619 at the top, compared by name in func). The whole difference is therefore
the extraction, not the partition's views, and the flat run reads 21.09 ps
at the top as the level run does. The spread is not of one sign: the two
cones that cross the band (``scan_out`` and ``scan_in`` into the ``reg_clk``
registers) read 4 to 7 ps worse with sign-off's parasitics. With those
parasitics 11 cones fall below 0 ps at 1000 ps, and the worst are -77.9 ps
in the partition and -72.1 ps at the top.

Not covered
~~~~~~~~~~~

Setup was read at SS alone, and hold at SS and FF in func alone. Shift runs
at 10 ns and was not timed. Every figure through a memory rests on its
typical-only view. The worst slack at the ends of a path comes from pin
slacks, which can read up to 0.6 ps below the path's own.

Order of work
-------------

The grade's copy was first synthesized from the 1.4 copy (``build/eco3``)
at 1000 ps, because the grade's patch pair was not yet written. The two
differ in the IDCODE constant alone. That trial synthesis and the runs 1
and 2 below were started before the endpoint list above was finished, so
the list did not steer them. It was read afterwards against what the runs
showed.

Run 1: both levels at 1000 ps
-----------------------------

Synthesis at 1000 ps with SLVT cells available, both outlines fixed at
1.4's, the 1.3 spare clusters placed after routing, then the timing ECO.

.. list-table::
   :header-rows: 1

   * - level
     - place
     - clock tree
     - global route
     - route
     - final
   * - partition
     - +110.1 / +6.9
     - +31.3 / +9.0
     - +32.7 / +10.4
     - +43.0 / +10.7
     - +42.3 / +10.6
   * - top
     - -243.7 / +7.3
     - -57.9 / +9.5
     - -53.6 / +10.1
     - -12.7 / +3.5
     - -10.8 / +10.1

The partition closed at once. The top ended 10.8 ps short on eight
endpoints, in two groups.

- ``desc_ready`` into ``u_desc.near_data``: the input passes two hold
  buffers (``hold11006``, ``hold11007``, 65 ps at SS) that the hold repair
  before the routed tree put there. At FF the paths through them kept
  51.9 ps of hold, so they were no longer needed.
- ``scan_out[0]``, ``[2]``, ``[4]`` and ``[6]``: each comes from a
  partition's exit lockup latch, opened by the falling edge, and crosses
  about 290 um of band to its pin on the east edge. The partition times
  ``scan_out`` only in shift, so its exit latch (DLLx2, RVT, 102 ps) and
  port buffer (BUFx2, RVT, 71 ps) were left as placed. The top needs the
  pin 100 ps before the next rising edge in every mode.

Run 2: SLVT scan exits and hold buffers reclaimed
-------------------------------------------------

The partition's ECO takes its 8 exit latches and 8 ``scan_out`` port
buffers to SLVT (``SCAN_EXIT_VT``), which keeps their footprints and
wiring. The top's ECO may take out a hold buffer of a failing setup path
where that path's hold keeps 10 ps without it (``ECO_HOLD_RECLAIM``). Both
are settings of the grade's folders only, so the 1.x stages run as before.

The top's route stage came out at +7.3 ps instead of -12.7 ps, and the
final stage at +6.8 ps setup and +8.6 ps hold. No hold buffer needed to be
taken out, because nothing failed after routing. A sign-off run with
``--only slack,electrical`` read:

.. code-block:: text

   mce_bank_1ghz     PASS slack 72 of 72    setup_slack_ns=0.052361 hold_slack_ns=0.010638
   sculpin_mce_1ghz  PASS slack 84 of 84    setup_slack_ns=0.013687 hold_slack_ns=0.008326

Run 3: the grade's copy, and pins taken from 1.1
------------------------------------------------

The grade's copy (IDCODE 0x2C0E_0001) was synthesized in place of the 1.4
copy. The top's netlist differed from run 2's, and the placement, tree and
routing with it. The comparison of the partition's LEF with 1.1's then
failed on 157 of its 205 pins:

.. code-block:: text

   lef: pin cfg_ack differs
   lef: pin cfg_addr[0] differs
   ...

The pin placer places pins by the netlist, so the outline alone does not
hold them. ``flow/pins_from_def.tcl`` now places every signal pin of a 2.0
level at its shape's centre in the routed 1.1 DEF, with its layer and size,
and stops where a port gets none (``PIN_SOURCE``). Both comparisons then
passed, against 1.1's LEFs:

.. code-block:: text

   lef: pass  205 pins equal in name, direction, use and shapes, and in signal order
   lef: pass  638 pins equal in name, direction, use and shapes, and in signal order

With 1.1's pins the partition's flow ended at +16.7 ps setup and +10.7 ps
hold instead of +42.3 ps, since its pins no longer follow its placement.
The top's ended at +28.6 ps and +10.3 ps:

.. list-table::
   :header-rows: 1

   * - level
     - route
     - spares
     - ECO
     - final
   * - partition
     - +16.8 / +11.3
     - +16.7 / +10.7
     - +16.7 / +10.7
     - +16.7 / +10.7
   * - top
     - +28.6 / +4.4
     - +28.6 / +4.8
     - +28.6 / +10.3
     - +28.6 / +10.3

The top's ECO took hold from +4.8 ps to +10.3 ps with hold buffers and
found no failing setup path, so no hold buffer was taken out.

Power-up states at 1000 ps
--------------------------

The first sign-off run with ``--record`` failed the partition's
``gatesim`` in 24 of 24 items, each on the power-up states seed 3 and all
ones:

.. code-block:: text

   ERROR cycle 416: holds still high 400 cycles after the core reset was released
   ERROR cycle 2015: core never left reset
   ERROR cycle 2207: after power-up reset: STATUS reads 0x00000003 after four polls, expected 0x00000001

The RTL bench failed the same way on seed 3 with the 1.1 partition netlist
and with no netlist at all, at 0.8, 0.999, 1.0 and 1.001 ns, and passed at
1.05 and 1.111 ns. ``STATUS`` 0x3 is ready with MBIST requested. The bench
declares ``trst_n`` low, so the simulator sees no falling edge and the
TAP's asynchronous clears do not act until the first falling edge of
``tck``, at 20 ns. A power-up state with the MBIST request flop at 1 keeps
it until then. At 1111 ps the bench releases ``rst_n`` after that edge; at
1000 ps it releases it at 16 ns, before it, and the left-over request starts
MBIST as soon as the core leaves reset, as R10 of the design review
describes. The integration notes already ask for ``trst_n`` to fall after
time zero in an RTL simulation. ``grade/tb.patch`` now declares it high,
and the latency run passed at 0.8, 1.0 and 1.111 ns for seeds 1 to 4 and
all ones. The locked bench keeps the fault in 1.4, where the timing hides
it.

Run 4: spare reach at the top
-----------------------------

With run 3's layout the project's checks failed the spare reach at the
top, for four kinds of spare:

.. code-block:: text

   check reach inv            FAIL  21.55 um from the farthest cell (at most 20.0 um)
   check reach aoi22          FAIL  22.06 um from the farthest cell (at most 20.0 um)
   check reach oai22          FAIL  22.41 um from the farthest cell (at most 20.0 um)
   check reach tielo          FAIL  21.52 um from the farthest cell (at most 20.0 um)

The grid point at (164.70, 121.68) lies off the rows, and the spare script
moved its cluster to (164.70, 126.27), where the cells around it are up to
20.33 um away (19.69 um on the 1.3 top, whose cells lie elsewhere). The
cells beyond the reach sit beside the descriptor memories. The spare stage
now takes ``SPARE_GAPS``: after the grid's clusters, while a logic cell has
no spare of some kind within 20 um, it adds a cluster at the best free
place near the uncovered cells. On the 2.0 top that added one cluster:

.. code-block:: text

   spares: 29 cells up to 22.41 um from a spare of some kind, cluster c51 added at (266.65, 129.63)
   spares: 52 clusters, 691 cells, 55 spare flops, 55 leaf nets, 12 of them through a buffer

The reach check then passed for every kind and clock, at 19.58 um at most
(``sdfh``), with 52 clusters of 52 expected. The top's final figures did not
move: +28.6 ps setup and +10.3 ps hold. The 1.x levels do not set
``SPARE_GAPS``, so their spare stages are as before.

Run 5: sign-off with ``--record``
---------------------------------

On the layouts of run 4, with the grade's bench patch, the sign-off command
ran with ``--record``, the partition first and then the top:

.. code-block:: text

   SIGNOFF PASS mce_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sculpin_mce_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier pair of runs started the top one minute after the partition.
The top then failed ``levels`` ("no run of its own has judged this GDS"),
because the partition's folder was still being written, and its power
counted no partition (30.4 mW). Both were run again in order, and only that
pair is recorded. The two levels must be signed off one after the other, as
``make signoff`` does.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold, SS and FF, every mode
     - +23.2 / +10.7 ps
     - +33.4 / +9.7 ps
   * - static IR drop, VDD / VSS (limit)
     - 0.28% / 0.26% (0.4%)
     - 1.96% / 1.66% (2.0%)
   * - power at the workload, TT; leakage
     - 37.2 mW; 0.65 mW
     - 179.3 mW with the partitions; 0.88 mW
   * - clock slew at TT (limit 60 ps)
     - 24.0 ps
     - 57.8 ps
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 17 of 20; 100% / 100%
     - 29 of 30 / 18 of 20; 98.9% / 94.6%

The top's drop at VDD is 1.96%, 0.04 points under its 2.0% share, where
R30 of the design review expected about 2.0%. The grid was left as in 1.4:
a denser M7 over the band was not needed for the limit, and the margin is
small. The top's clock tree keeps 2.2 ps of its 60 ps slew target at TT
(0.3 ps in 1.3 and 1.4). The project's scripts on the same build:

.. code-block:: text

   flat: pass  54 group figures, largest difference 1.01 ps (tolerance 3.0), 0 failures
   sdc: pass  70 group figures, largest difference 0.00 ps (tolerance 1.0), 0 failures
   scan: PASS, 32 chains of 421 to 422 flops
   mbist: PASS, done with status 0000001 within 4101 clk cycles of the request
   reset: IDCODE reads 2c0e0001
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   sim: skid subbank: peaks 12 12 12 12 12, pass
   check slvt design          pass  9.99% of 74571 cells (at most 28%)
   check hold design          pass  2.40% of 11318.64 um2 (under 8%)
   check band sculpin_mce     pass  36.6% of the band used
   handoff: every check passed

Flat timing reads +16.7 ps setup and +10.7 ps hold in every mode at SS and
FF. The top's LEF pins equal 1.4's (the hand-off LEF that
``runs/handoff-1.4.sha1`` names) and 1.1's, in name, direction, use, shape
and signal order. The before-and-after table of every figure is
``runs/compare-1.4-2.0.rst``.

1.x rebuilt byte for byte
-------------------------

A clean clone with an empty build folder ran ``make GRADE=1.4 layout spares
metal-eco`` on commit ``1b1bf23``, with the period variable, the grade
files and the changed layout scripts, and then ``make GRADE=1.4 handoff`` on
commit ``f6dfbc4``, which also has the pin scripts' change and reran every
stage whose inputs had changed. Every routed DEF of 1.1 to 1.4 equals the
recorded one:

.. code-block:: text

   efb9f3c3 layout/mce_bank/final.def
   2618f2cb layout/sculpin_mce/final.def
   a042ad77 layout/sculpin_mce_eco1/final.def
   23cc1815 layout/eco2/mce_bank/final.def
   d0b86671 layout/eco2/sculpin_mce/final.def
   827e16ab layout/eco3/sculpin_mce/final.def

The 24 hand-off SDC, LEF and Liberty files of 1.4 equal those of
``runs/handoff-1.4.sha1`` (``sha1sum -c``: all OK), and ``make handoff``
ended with "every check passed". The 1.4 release run kept no hand-off, so
the list was taken from the hand-off of the 1.4 working build, whose routed
DEF is the release's (827e16ab); a func SDC with its period changed fails
the comparison. The later flow changes (the spare gap rule, the hand-off's
spare reach source) take effect only where a 2.0 setting asks for them.

The same clone then ran ``make signoff-1.4`` on commit ``727da74``, after
the last change to the flow, the constraints and the scripts; it reran
every stage whose inputs had changed since. The DEFs above and the 24
hand-off files were unchanged again, the netlist simulations, checks and
bad-input cases of 1.4 passed, and both 1.4 configurations were signed off:

.. code-block:: text

   scan: PASS, 32 chains of 420 to 423 flops
   eco patch: 0 registers changed, 0 added, 4218 unchanged (1310 of them proved in scope)
   SIGNOFF PASS mce_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sculpin_mce_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Seen and left alone
-------------------

- The copy rule of ``grade/grade.mk`` repeats those of ``eco/eco.mk`` for
  the 1.2 and 1.4 copies, and ``scripts/grade_gap.tcl`` repeats the
  netlist reading of ``flow/flat_timing.tcl``.
- The hand-off's comparison of timing through the views with flat timing
  reports 4 of 16 slacks more than 4.5 ps apart (11.98 ps at most), as a
  note; for 1.4 it reported 3 (8.32 ps at most).
- Setup through the memories rests on their typical-only views.
