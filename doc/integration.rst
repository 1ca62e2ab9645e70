Sculpin-MCE integration notes
=============================

Sculpin-MCE is delivered as one hard block, ``sculpin_mce``. It contains four
placed copies of the hardened partition ``mce_bank`` (``u_bank0`` to
``u_bank3``, bank 0 at the west), 26 memory macros and the logic of the band
above them. It is built in ASAP7 for a 900 MHz core clock, takes one supply
pair and has three clocks. You place it below the traffic manager with its
long edge north. The ports, registers and TAP instructions are specified in
:doc:`interface`, and the floorplan, clocking and their derivations in
:doc:`plan`. Figures that depend on the layout are collected in the last
section, each with the run that measured it.

This is release 1.4, the 1.3 block with ``ID`` and the TAP's IDCODE
changed in the metal layers alone: ``ID`` reads 0x5C0E_0002 and IDCODE
0x1C0E_0001 (:doc:`interface`, Release identity). The base layers of the
top, the partition, the ports, pin shapes, pin order, outline, the place of
every cell and the scan chains are those of 1.3, and the masks from V5 up
are unchanged. Take the top's netlist, SPEF, GDS, timing views and SDC
files from the 1.4 hand-off. The partition's views are the 1.3 files, and
the top's LEF is equal to 1.3's in its pins. Release 1.2 split the drop
count: ``DROPS_ROOM`` (0x0006) counts only drops for want of room, and
``DROPS_CREDIT`` (0x0008) is new (:doc:`interface`, Register port).

Release 2.0.1 is the same block with a 1.0 GHz core clock, laid out afresh
on the outline and pins of 1.4, and replaces release 2.0. What differs for
you is described under The 1.0 GHz grade.

Views
-----

``make handoff`` copies the views of both levels of release 2.0.1 from the
routed layouts into ``build/handoff-2.0/sculpin_mce/`` and
``build/handoff-2.0/mce_bank/``, and writes the results of its checks on
them to ``build/handoff-2.0/checks.txt``. ``make handoff-1.4`` at commit
``36be9a6`` does the same for release 1.4 in ``build/handoff/``.
A hierarchical chip needs only the ``sculpin_mce`` folder. The partition's views are there
for flat timing and for looking inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - view
     - file in ``build/handoff/LEVEL/``
     - content
   * - layout
     - ``LEVEL.gds``
     - the top's GDS has the partition's GDS merged into it
   * - abstract
     - ``LEVEL.lef``
     - signal and supply pins, and an obstruction over each layer that the
       level uses
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``LEVEL.v``
     - the routed netlist, in which the top instantiates ``mce_bank`` four
       times
   * - parasitics
     - ``LEVEL.spef``
     - the nets of the level alone, so the top's file leaves out the
       partitions' insides
   * - constraints
     - ``LEVEL_MODE_SS.sdc`` and ``LEVEL_MODE_FF.sdc`` for the modes
       ``func``, ``shift``, ``capture`` and ``mbist``
     - one plain SDC file for each mode and sign-off corner (see Port
       budgets)
   * - scan
     - ``scan_chains.txt`` (top only)
     - the chain map (see Scan)
   * - spares
     - ``spares.txt``
     - each spare cluster of the level: grid point, place, cell count and
       spare flops with their clocks and leaf nets (see Spare cells)
   * - TAP
     - ``tap_instructions.txt`` (top only)
     - opcode, selected register, length and fields of each instruction, as
       read from the RTL and checked against :doc:`interface`
   * - abstract check
     - ``abstract_vs_flat.txt`` (top only)
     - the top timed with the partition's Liberty views against the flat
       timing of both netlists, for each mode and corner
   * - routing trial
     - ``lef_route_trial.txt`` (top only)
     - the top's LEF routed from a surrounding scratch die to every signal
       pin (see Pins)
   * - SDC check
     - ``../sdc_comparison.txt``
     - the worst slack of every port group of both levels from the hand-off
       SDC against the project's own constraints, at SS and FF

``checks.txt`` records that each LEF and Liberty file is read by the router
and the timer without an unexplained warning, that the top's GDS holds the
partition with its contents, that the SDC files time every port as the
project's constraints do, and that a router reaches every pin of the top's
LEF. ``make handoff`` fails when one of these checks fails.

Note the following before you use the views:

* The top's LEF obstructs M1 to M9, so nothing of the chip can route over the
  block. The partition's LEF obstructs M1 to M6, and the top routes over the
  partitions on M7.
* The Liberty views are written with the func constraints (less their
  driving cell), so their arcs describe func mode. Time shift and capture
  flat, with both netlists, both SPEF files and the mode's SDC.
* The SDC files are plain SDC. They source no script and name no path, and
  each port budget names the register that it counts from (see Port
  budgets).
* The memories are empty cells in the GDS (see Estimates).

Pins
----

The signal pins sit on M5 along the north and south edges and on M4 along
the west and east edges. The exact places are in the LEF. The pins' centres
lie 12 nm plus a multiple of 48 nm from the block's origin, on the M4 and M5
track grid, so you must place the block at a multiple of 48 nm in x and y.
At any other offset the router finds no access point on any pin.

The routing trial of ``make handoff`` places the LEF in a scratch die
17.28 um larger on every side and routes each of the 636 signal pins to a
port on the same edge, on M2 to M7. Every pin was reached, with no open, no
short and no router violation (``runs/lef-routing-trial.rst``). The trial
does not cover the sign-off DRC deck, antennas or the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - edge
     - pins
     - layer
   * - north, middle
     - ``lane_*`` (140 pins), then ``lane_hold`` and ``enq_hold``, in the
       frozen order below
     - M5, 0.288 um apart
   * - north, above bank n
     - ``enq_*``, ``slot_valid``, ``copy_*`` and ``ret_*`` of bank n (67 pins),
       kept clear of the lane pins
     - M5
   * - north, east end
     - ``desc_valid``, ``desc_data``, ``desc_ready``, over the descriptor
       macros
     - M5
   * - west, above the partition row
     - ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``), ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, ``rst_n``
     - M4
   * - east, above the partition row, clear of the descriptor macro
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
   * - south, middle channel
     - ``clk``
     - M5

The lane pins follow the traffic manager's frozen order (:doc:`plan`, section
Frozen north-edge pin order). They run west to east field by field (valid,
ptr, port, cell, last, mirror, session), and within a field bit by bit from
bit 0, with lanes 0 to 3 interleaved at each bit. ``lane_hold`` and then
``enq_hold`` follow the last session bit. The 142 pins stand six M5 tracks
(0.288 um) apart, a span of 40.608 um centred on the north edge. The order of
the other pins within their regions is left to the pin placer. The supply
pins are described under Power.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 17 9 14 18 20

   * - mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - ``scan_en``, ``test_mode``
     - clocks
     - ``rst_n``, ``reg_rst_n``
   * - func
     - 1111 ps
     - 4 ns
     - 20 ns
     - 0, 0
     - unrelated
     - through synchronizers
   * - shift
     - 10 ns
     - 10 ns, the same tester clock as ``clk``
     - 20 ns
     - 1, 1
     - ``clk`` and ``reg_clk`` are one clock, ``tck`` unrelated
     - around synchronizers, held steady
   * - capture
     - 1111 ps
     - 4 ns
     - 20 ns
     - 0, 1
     - unrelated
     - around synchronizers, held steady
   * - mbist
     - 1111 ps
     - 4 ns
     - 20 ns
     - 0, 0
     - unrelated
     - through synchronizers

In func, capture and mbist the three clocks may come from unrelated sources.
Each crossing inside the block goes through a two-flop synchronizer or is
held steady under a synchronized handshake, and the constraints bound these
paths with maximum delays and leave their hold unchecked. In capture this
means that a pattern must not rely on a flop of one clock capturing data
launched by the other.

In shift you must drive ``clk`` and ``reg_clk`` from one tester clock with
aligned edges at 100 MHz. The chains pass from ``reg_clk`` flops to ``clk``
flops through a lockup latch that is timed as a synchronous hop, and an
offset between the two clocks makes a chain one bit short
(:doc:`design_review`, R7). The clock tree stage delays the ``reg_clk`` tree
until its mean arrival at SS is within 10 ps of the mean arrival of ``clk``
(``runs/register-clock-shift.rst``). Any skew that the chip adds between the
two pins comes out of the flat hold slack in shift, which is given under
Figures of the delivered layout. ``tck`` runs at 20 ns in all modes and stays
unrelated to the other clocks.

The three resets are active low and independent. Any one of them can be
asserted alone, with the effects listed in :doc:`interface`, section Register
port.

* ``rst_n`` and ``reg_rst_n`` each enter a two-flop synchronizer of their
  clock, which both asserts and releases the internal reset on a clock edge.
  The clock must therefore run while the reset is low. The synchronizer may
  miss the first edge, so hold each of them low across at least two rising
  edges of its clock.
* ``trst_n`` acts at once, without ``tck``. It clears the TAP controller, the
  instruction register, the MBIST request and the ``tdo`` flop.
* In shift and capture ``test_mode`` passes ``rst_n`` and ``reg_rst_n``
  around their synchronizers to the reset logic. The tester holds them steady,
  high unless a pattern tests reset.
* The partitions take the core reset from the top through two registers, one
  at the top and one at the partition's input.

At power-up, start ``clk`` and ``reg_clk`` and assert all three resets.
Release ``trst_n`` no later than ``rst_n``. The MBIST request flop is reset
by ``trst_n`` alone, and a request left over from power-up would start MBIST
as soon as the core leaves reset and hold the lanes until the next core reset
(:doc:`design_review`, R10).

Port budgets
------------

The input and output budgets of each mode are in :doc:`interface`, section
Port timing, and the SDC of each mode and corner states them. They count
from the clock arrival at the block's registers, not from the clock pin.
Each budget names one register with ``-reference_pin``, the one whose
arrival lies nearest the mean arrival of its clock at that corner on the
delivered layout. Read the SDC of a corner with that corner's Liberty, the
netlist and the SPEF of the same level, and propagate the clocks, as the
file's last line does. The Liberty views include the clock insertion delay,
so time the chip against the views.

The project's own constraints find that register in each timing session, one
corner at a time, and so does each hand-off SDC. Until release 1.1 one file
named one register for both corners. On the 1.2 layout the register nearest
the mean at SS lies on another branch of the tree than the one nearest at
both corners, and their common path differs by about 1.8 ps, more than the
comparison's tolerance of 1.0 ps, so each corner now has its own file. A new
layout of the block changes the registers, so take the SDC files and the
layout from the same hand-off.

Some pins need more care than the table shows:

* ``desc_ready`` is the one traffic input without a pin register. It loads
  the descriptor output register directly.
* ``lane_hold`` and ``enq_hold`` are each the OR of their pin register and the
  synchronized core reset, so that they rise one cycle sooner in a reset.
* ``scan_out`` carries no function outside shift. A test register of the chip
  beside the pin may sample it with ``clk`` as :doc:`interface` allows, and
  anything further away must treat it as asynchronous.
* ``scan_in`` is timed as a real input outside shift. Tie it, or drive it from
  a test register on ``clk``.
* ``test_mode`` and ``scan_en`` are held by case analysis in all modes, so no
  timing check covers their transitions. Change them only with the clocks
  stopped, and let them settle across the whole block before the next edge.
* ``tdo`` is launched on the falling edge of ``tck`` and is driven low outside
  Shift-IR and Shift-DR, since the block has no output enable.

Ports after each reset
----------------------

Below, E1 is the first rising edge of ``clk`` after the reset pin changes, and
R1 the first rising edge of ``reg_clk``. A pin that changes close to an edge
can take one edge more through its synchronizer. These counts follow from the
RTL, and the reset simulation (``sim/reset_tb.sv``) prints the number of
cycles from the release of ``rst_n`` to the fall of the holds.

Core reset, ``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - at the ports
   * - ``rst_n`` falls, E1
     - nothing changes yet
   * - after E2
     - ``lane_hold`` and ``enq_hold`` are high
   * - after E3
     - ``copy_valid``, ``ret_valid`` and ``desc_valid`` are low, and stay low
       until traffic runs again. Lane cells, slot offers and enqueue updates
       are ignored while the reset lasts.
   * - ``rst_n`` rises, after E2
     - the internal reset ends and the top leaves reset at E3
   * - E4 to E132
     - the partitions clear their 128 counter words
   * - after E136
     - ``lane_hold`` and ``enq_hold`` are low, and a lane cell or enqueue
       update in the next cycle is served

In shift and capture each figure of the ``rst_n`` and ``reg_rst_n`` tables
comes two edges sooner, since ``test_mode`` passes both pins around their
synchronizers, and the holds rise as ``rst_n`` falls. A core reset in test
mode must also be low across at least two rising edges of ``clk``, and the
traffic outputs are then low from the first edge.

``copy_ptr``, ``copy_num``, ``copy_cell``, ``ret_ptr`` and ``desc_data`` are
not reset, so read them only with their valid bits. A copy read, return or
descriptor that was already in a pin register can still appear until E3. The
buffer manager rebuilds its free list after each core reset, since the reset
discards all reference counts. ``STATUS`` shows ready within three rising
edges of ``reg_clk`` after the holds fall.

Register port reset, ``reg_rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - at the ports
   * - ``reg_rst_n`` falls, after R3
     - ``reg_ack`` and ``reg_err`` are low and ``reg_rdata`` is 0. An access
       in flight ends without ``reg_ack``.
   * - ``reg_rst_n`` rises, R3 to R6
     - the port waits until an access cut short by the reset has cleared in
       the core
   * - R7
     - a ``reg_req`` held high is taken
   * - after R8
     - ``reg_ack`` for ``ID`` or ``STATUS``. Core registers answer later,
       through the handshake.

TAP reset, ``trst_n``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - event
     - at the ports
   * - ``trst_n`` falls
     - At once and without ``tck``, the TAP is in Test-Logic-Reset, ``IDCODE``
       is selected, the MBIST request is cleared and ``tdo`` is low. An MBIST
       run already started in the core goes on.
   * - ``trst_n`` rises
     - the TAP stays in Test-Logic-Reset while TMS is high at the rising edges
       of ``tck``, and ``tdo`` stays low until Shift-IR or Shift-DR
   * - first Shift-DR after the reset
     - ``tdo`` shows bit 0 of the ``IDCODE`` (a 1) from the falling edge of
       ``tck`` after Capture-DR

The synchronizers that bring the MBIST result into ``tck`` have no reset. The
three rising edges of ``tck`` from Test-Logic-Reset to Capture-DR refill them
before any capture.

In an RTL simulation, drive ``trst_n`` low after time zero. The TAP's flops
reset on the falling edge of ``trst_n``, and a ``trst_n`` that starts low
leaves the RTL TAP unknown.

Power
-----

The block has one supply pair, VDD and VSS, with no power switch. Its supply
pins are the M9 straps of the top. The top routes signals on M1 to M7 and the
partition on M1 to M5, so M8 and M9 at the top, and M6 in the partition, carry
supply only.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 12 12 18

   * - layer
     - where
     - width (um)
     - spacing (um)
     - pitch (um)
     - connects to
   * - M1, M2
     - rails, both levels
     - 0.018
     - 
     - row
     - cell rails
   * - M5
     - partition
     - 0.12
     - 0.072
     - 2.7
     - register files' M4 stripes
   * - M6
     - partition, its supply pins
     - 0.288
     - 0.096
     - 2.7
     - M7 at the top
   * - M5
     - top, outside the partitions
     - 0.12
     - 0.072
     - 5.4
     - memories' M4 stripes
   * - M6
     - top, outside the partitions
     - 0.288
     - 0.096
     - 5.4
     - M7
   * - M7
     - top, over the whole die
     - 0.544
     - 0.806
     - 2.7
     - partitions' M6 pins
   * - M8
     - top
     - 2.0
     - 1.0
     - 6.0
     - M7, M9
   * - M9
     - top, the block's supply pins
     - 2.0
     - 1.0
     - 6.0
     - bumps

Each pitch holds one VDD strap and one VSS strap. The chip must place its
bumps over the block on a 50 um checkerboard, centred on the die, with VDD at
the south-west bump and as many bumps as fit with their 16 um pads inside the
die. Each pad covers two or three M9 straps of each net. The IR analysis feeds
each pad as four points on each M9 strap of its net under it, so its figures
hold only for this bump plan.

The requirement is 3% static drop on each rail at 1.25 times the power of
full-rate mirroring. Drop scales with current, so the limit at the workload's
power is 3% / 1.25 = 2.4%. The partition is fed through M6 pins across its
whole area, so its drop adds to the top's at each point. The limit is split
as 2.0% for the top and 0.4% for the partition.

The split assumes the following:

* Macro power, from the specification, since the kit's memories have no power
  data: 0.5 mW for each ``fakeram7_64x28`` (4), 2.5 mW for each
  ``fakeram_256x64`` (2) and 1.5 mW for each ``fakeregfile_128x64`` (20), or
  37 mW in all.
* The workload is the bench run ``workload`` on the final netlist in func
  mode with ``clk`` at 900 MHz. It sends four lane cells a cycle with all
  packets mirrored, then two single-cell packets and two slot offers a cycle.
* The corner is the typical one (TT, 0.70 V, 25 C).
* The drop is static, from ideal supplies at the bump points. Bumps, package
  and anything above M9 are outside these figures.

The measured drops are given under Figures of the delivered layout.

Test
----

Scan
~~~~

The scan pins are ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en`` and
``test_mode``, all on the east edge. Tie ``test_mode`` and ``scan_en`` low in
mission mode.

There are 32 chains. Chain n runs from ``scan_in[n]`` through top segment n,
a lockup latch, segment n mod 8 of partition ``u_bank`` n/8 (integer
division) and a second lockup latch to ``scan_out[n]``. Inside a top segment
the ``reg_clk`` flops come first and the ``clk`` flops last, with a lockup
latch between them, so each chain enters its partition from ``clk``. Their
lengths lie within 2% of each other, as the chain-length check requires.

To shift, set ``test_mode`` and ``scan_en`` high and clock ``clk`` and
``reg_clk`` together as one 100 MHz tester clock. The TAP runs on ``tck``,
has asynchronous resets and is not in the chains. Hold ``trst_n`` low through
scan test, as the scan simulation does, so that the TAP stays in
Test-Logic-Reset and its MBIST request stays clear.

The lockup latches are DLLx1 cells, transparent while the clock of the flop
that feeds them is low. One stands at each clock change inside a top segment,
at each top segment's exit into its partition, and at each partition
segment's exit. The flops on either side of these points hang on different
clock trees (the trees inside the partitions, and ``reg_clk`` against
``clk``), so the capturing flop can be clocked later than the launching one.
The latch holds the launching flop's data through the high phase, so a late
capture edge cannot take the data of the same edge.

The kit's scan flops (SDFH) have only an inverted output, so each flop inverts
the bit that it passes on. The latches do not invert. A chain returns the
pattern inverted when its flops, together with any inverters that repair put
on its path, are odd in number. ``scan_chains.txt`` lists, for each chain,
its pins, its length, its segments in order with their partition (or the top)
and clock, its lockup latches by instance name, and its polarity at
``scan_out``.

Capture runs at speed, with ``scan_en`` low, ``test_mode`` high, ``clk`` at
1111 ps and ``reg_clk`` at 4 ns, and with the func port budgets. The clock
gates open for ``scan_en``, so all gated clocks run in shift and follow
their enables in capture. The 26 macros are not in the chains and are covered
by MBIST, so treat them as black boxes in ATPG.

MBIST
~~~~~

MBIST runs March C- on all 26 macros at once and is controlled through the
TAP. It takes the core out of service until the next core reset, and it
discards pending descriptors and queued copy cells, so run it at bring-up or
with traffic stopped. You can follow the steps of ``sim/mbist_tb.sv``:

#. Bring the core out of reset and wait until the holds fall or ``STATUS``
   shows ready.
#. Reset the TAP (pulse ``trst_n``, or five ``tck`` cycles with TMS high) and
   go to Run-Test/Idle.
#. Shift ``MBIST_CTRL`` (0b1000) into the instruction register, bit 0 first.
   The register captures 0b0101, which you can check on ``tdo``.
#. Shift a 1 through the 1-bit data register. Update-DR sets the request on
   the falling edge of ``tck``. The core raises both holds, declines slot
   offers and waits until it is empty.
#. Shift ``MBIST_STATUS`` (0b1001) into the instruction register.
#. Wait in Run-Test/Idle, then shift the 28-bit data register. Repeat until
   bit 0 (done) is 1. Bit 1 is set if any macro failed, and bits 27 to 2 give
   each macro's result.
#. Withdraw the request (update ``MBIST_CTRL`` with 0) or reset the TAP, and
   then reset the core. The core is in service again once the holds fall.

The same result is readable on the register port, in ``STATUS`` bits 1 to 3.
Done is registered one cycle after the fail bits, so a reader that sees done
also sees the final fail bits.

.. list-table:: Fail bits of ``MBIST_STATUS``
   :header-rows: 1
   :widths: 20 50 30

   * - bit
     - macro instance
     - macro
   * - 2 + n
     - ``g_lane[n].u_session.u_table.u_macro``, session table of lane n
     - ``fakeram7_64x28``
   * - 6 + m
     - ``u_desc.g_macro[m].u_store.u_macro``, descriptor store
     - ``fakeram_256x64``
   * - 8 + 5b + s
     - ``g_sub[s].u_subbank.u_counters.u_macro`` in ``u_bank`` b, sub-bank s
     - ``fakeregfile_128x64``
   * - 12 + 5b
     - ``u_copyq.u_store.u_macro`` in ``u_bank`` b, copy queue
     - ``fakeregfile_128x64``

With the core already empty, done is set by the 2,587th rising edge of
``clk``, counting the edge that first samples the request as the first. The
count is the sum of the fixed steps of the sequencer and the March C- engines
in the RTL (``mce_mbist`` and ``mce_march``):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ``clk`` edges
   * - request through its synchronizer into ``clk``
     - 2
   * - internal hold raised (the hold pins follow one edge later, after the
       fourth edge)
     - 1
   * - drain wait
     - 16
   * - core seen empty in consecutive cycles (longer while traffic drains)
     - 4
   * - start register
     - 1
   * - March C- on the 256-word descriptor macros, 10 operations a word
     - 2,560
   * - engine done, collection and done register
     - 3
   * - total
     - 2,587

The session tables (64 words) and the register files (128 words) finish
earlier. 2,587 cycles at 900 MHz take 2.87 us, about 144 cycles of ``tck``,
and done then takes two more ``tck`` edges to reach the TAP. This agrees with
the "about 2,600 cycles" of :doc:`interface`. The MBIST simulation on the
routed netlists (``runs/release-1.1.rst``) saw done at a status poll
that ended 4,101 ``clk`` cycles after the request. Its polls lie about 950
``clk`` cycles apart, so that run bounds the count but does not measure it.

Spare cells
-----------

Both levels hold spare clusters for a later metal-only change. A cluster
holds these cells, all RVT, with every input tied low by the cluster's own
``TIELOx1`` and every output left open:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - use
   * - ``INVx2``
     - 2
     - inversion, or a select with the ``AO22x1``
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - two-input logic
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - and-or and or-and functions
   * - ``XOR2xp5``
     - 1
     - comparison and parity
   * - ``AO22x1``
     - 1
     - 2:1 select with one of the inverters
   * - ``BUFx4``
     - 1
     - a buffer for a longer net
   * - ``SDFHx1``
     - 1 or more
     - a spare register, one for each clock around the cluster
   * - ``TIELOx1``
     - 1
     - ties the cluster's inputs

Each spare flop's D, SI and SE are tied low and its clock pin sits on an
ungated leaf net of the clock of the registers around it, one spare flop a
leaf net at most, so it is a timed endpoint and a change that uses it needs
no clock edit. The spare flops are on no scan chain, so chain lengths and
the chain map are those of 1.2. Instances are named
``spare_<cluster>_<cell>_<n>`` (for example ``spare_c07_nand2_1``), and the
tie nets ``spare_<cluster>_tie``.

The partition has 16 clusters on a 4 x 4 grid over its core (208 cells in
each of the four copies), and the top 51 on a 17 x 3 grid over the band,
seven of them in the ``desc_store`` region between and above the
descriptor memories. The top has 58 spare flops: 51 on ``clk``, five on
``reg_clk`` beside the register port at the west end and two on ``tck``
beside the TAP in the middle of the band. Every cell of a level has a spare
of each type within 20 um, and every register a spare flop of its own
clock, measured between cell centres by the reach check of ``make checks``
(``runs/spare-cells.rst``). ``spares.txt`` in each level's hand-off folder
lists the clusters and their flops. The pictures show them in red:

.. image:: images/sculpin_mce_spares.png
   :width: 640

.. image:: images/mce_bank_spares.png
   :width: 240

A metal-only change through the spares keeps the base layers. You take a
spare's input off its tie net and onto the signal net, and route its output
to the loads it must drive, on the metal and via layers alone. A spare flop
takes its D from the new logic and keeps its clock; take SE and SI off the
tie too if it is to join a chain, and give the chain map its new order. Run
the netlist's equivalence against the changed RTL afterwards, because the
spares are in no synthesized netlist.

Release 1.4 used ten spares of the top, all in clusters c04, c05 and c09,
and none in the partition (``runs/metal-eco.rst``). Their inputs are now
on signal nets and their outputs drive the change, so they are no longer
free:

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - spare
     - use in 1.4
     - nearest free spare of its type
     - distance
   * - ``spare_c04_xor2_1``
     - XOR before ``reg_rdata[0]``
     - ``spare_c21_xor2_1``
     - 19.39 um
   * - ``spare_c05_xor2_1``
     - XOR before ``reg_rdata[1]``
     - ``spare_c22_xor2_1``
     - 18.95 um
   * - ``spare_c05_buf_1``
     - drives the ``ID`` select
     - ``spare_c06_buf_1``
     - 19.17 um
   * - ``spare_c05_nand2_1``
     - ``ID`` select
     - ``spare_c05_nand2_2``
     - 2.27 um
   * - ``spare_c05_nor2_2``
     - ``ID`` select
     - ``spare_c05_nor2_1``
     - 2.05 um
   * - ``spare_c05_inv_1``
     - ``ID`` select
     - ``spare_c05_inv_2``
     - 0.49 um
   * - ``spare_c09_xor2_1``
     - XOR before the TAP's ``data_shift[28]``
     - ``spare_c08_xor2_1``
     - 15.44 um
   * - ``spare_c09_nand2_1``
     - IDCODE select
     - ``spare_c08_nand2_2``
     - 14.15 um
   * - ``spare_c09_nand2_2``
     - IDCODE select
     - ``spare_c08_nand2_1``
     - 15.93 um
   * - ``spare_c09_nor2_1``
     - IDCODE select
     - ``spare_c09_nor2_2``
     - 0.70 um

Every type still has a spare within 20 um of every cell when the used ones
are counted, but not among the free ones alone. At the west end of the band,
1027 cells are now more than 20 um from a free ``XOR2xp5`` (34.24 um at
most), 117 from a free ``BUFx4`` (24.35 um) and 35 from a free
``NAND2xp5`` (22.71 um). ``spare_reach.txt`` in the top's hand-off folder
lists the used spares with their pins and every cell beyond 20 um of a free
spare of some type, with its distance, so that you can plan a later change
there with a gate built from other spares, such as an XOR from NAND2s.

The 1.0 GHz grade
-----------------

Release 2.0.1 runs ``clk`` at 1000 ps in func, capture and mbist. Its
function, register map, ``ID`` and port cycles are those of 1.4. A copy read
still answers its slot offer in t+4, and a return without contention still
leaves in t+7, so a buffer manager built for 1.4 works with 2.0.1 as it is.
Both levels were synthesized and laid out again, so 2.0.1 is a die of its
own, also against 2.0, which it replaces. The 900 MHz block stays available as release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 2.0.1
     - 1.4
   * - ``clk`` in func, capture and mbist
     - 1000 ps
     - 1111 ps
   * - ``reg_clk``, ``tck``, shift
     - 4 ns, 20 ns, 10 ns
     - the same
   * - port budgets
     - as in :doc:`interface`, Port timing
     - the same
   * - maximum delay of ``rst_n`` and of the clock crossings
     - 1000 ps
     - 1111 ps
   * - ``ID``, IDCODE
     - 0x5C0E_0002, 0x2C0E_0001
     - 0x5C0E_0002, 0x1C0E_0001
   * - outline, die
     - 329.4 x 131.76 um
     - the same
   * - signal pins
     - those of 1.1, in the LEF
     - the same
   * - views
     - ``build/handoff-2.0/`` (``make handoff``)
     - ``build/handoff/`` (``make handoff-1.4`` at commit ``36be9a6``)

The LEF of 2.0.1 has the outline and the pins of 1.4, supply pins included.
Every signal pin was placed where the routed 1.1 layout has it, with the
same size and layer, and the LEF pin comparisons of the grade check both
levels against 1.1, whose pins 1.4 keeps. You can therefore put 2.0.1 in
the place of 1.4 without a change to the chip's floorplan or to the routes
to its pins. The 48 nm placement grid under Pins applies as before.

Take every other view from ``build/handoff-2.0/``, for the partition as well
as for the top, because neither level is the 1.4 layout. The files and
checks are those listed under Views. The Liberty views are written with the
func constraints at 1000 ps. The SDC files give the period and the
partition's boundary as plain numbers, and their port budgets name
registers of the 2.0.1 layout, so never read them with 1.4's netlist or
Liberty views, nor 1.4's with these.

The port budgets keep their figures in picoseconds, so the chip's side of
each port keeps the time that it had with 1.4 while its own cycle is
111 ps shorter. ``scan_out`` outside shift is still settled 100 ps before
the next rising edge of ``clk``. Reset pins and clock crossings are bounded
by one core period, 1000 ps.

The tester tells 2.0.1 from 1.4 by the IDCODE's version field (2), but
not from 2.0, which has the same IDCODE. The scan
chains follow the rules under Scan, but the flops in them are those of the
new netlist, so 2.0.1 has its own chain map (``scan_chains.txt`` in
``build/handoff-2.0/sculpin_mce/``) and needs a test program of its own.
Capture runs at speed with ``clk`` at 1000 ps. MBIST takes the same steps
and the same 2,587 edges of ``clk``, which last 2.59 us at 1 GHz.

Both levels hold the spare clusters of 1.3 on the same grids, and the top
one cluster more (c51), beside the descriptor memories, where the grid left
cells beyond the 20 um reach. None of them is used (``spares.txt`` of each
level). The IR drop of 2.0.1 is
checked at the workload with ``clk`` at 1 GHz against the same split of
2.0% for the top and 0.4% for the partition. The figures of the 2.0.1
layouts, from their slacks to their drops, power and chain lengths, are
in :doc:`release-2.0.1` and ``runs/repairs-2.0.rst``.

Estimates
---------

These parts of the hand-off rest on estimates rather than on measured or
vendor data:

* The memories' Liberty views are typical only. The SDCs derate them by 0.90
  and 1.10 at all corners, twice the derate of the cells, so any timing figure
  or Liberty arc through a macro is an estimate. The two hazards that the plan
  names, the partition's counter read-modify-write and the top's session
  lookup, start at macro reads, and they were the worst setup paths of both
  levels at first placement (``runs/first-placement.rst``).
* The kit ships no layout for the memories, so the GDS holds them as empty
  cells. You must supply their layouts before chip DRC and LVS.
* The macro power figures under Power come from the specification, and the
  power and IR figures rest on them.
* The macro models used in simulation were written for the project
  (``rtl/models/``).

Figures of the delivered layout
-------------------------------

The figures below are those of the release 1.4 layouts, from the sign-off
runs with ``--record`` and the project's scripts on the working build
(``runs/metal-eco.rst``, run B), against the 1.3 release
(``runs/release-1.3.rst``). The partition is the 1.3 layout; the top is
the 1.3 top with the metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - 1.4
     - 1.3
   * - die, top (um)
     - 329.400 x 131.760
     - the same
   * - die, partition (um)
     - 75.600 x 75.600
     - the same
   * - bumps, columns by rows (VDD, VSS)
     - 7 x 3 (11 VDD, 10 VSS)
     - the same
   * - setup / hold slack, top, sign-off (ps)
     - +38.9 / +10.9
     - +41.0 / +10.8
   * - setup / hold slack, partition, sign-off (ps)
     - +33.1 / +10.6
     - +33.1 / +10.6
   * - flat setup / hold slack, all modes and corners (ps)
     - +21.1 / +10.6
     - +24.9 / +10.6
   * - flat hold slack in shift at FF (ps)
     - +11.13
     - +11.09
   * - static IR drop, top, VDD / VSS (limit 2.0%)
     - 1.80% / 1.53%
     - 1.80% / 1.53%
   * - static IR drop, partition (limit 0.4%)
     - 0.26%
     - 0.26%
   * - power at the workload, block / partition (mW)
     - 165.4 / 34.3
     - 165.4 / 34.3
   * - spare clusters, top / partition; spares used at the top
     - 51 / 16; 10
     - 51 / 16; none
   * - flops a chain
     - 420 to 423
     - 420 to 423
