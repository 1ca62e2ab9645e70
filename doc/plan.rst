Sculpin-MCE design plan
=======================

Sculpin-MCE is the egress mirror copy engine of one egress pipe of a 9.6 Tb/s
switch. Each cycle it takes up to four dequeued cells from the traffic
manager, decides on each packet's first cell whether a mirror copy is made,
keeps a 4-bit reference count for each of the 32,768 buffer cells, returns
freed pointers, and fills idle buffer read slots with copy reads. It is built
in ASAP7 at 900 MHz (1111 ps) as one top level, ``sculpin_mce``, over four
copies of one hardened partition, ``mce_bank`` (``u_bank0`` to ``u_bank3``).
Release 2.0 is a second speed grade of the same design at 1.0 GHz (see
1.0 GHz grade). What is seen at the ports and registers is specified in
:doc:`interface`.

Rates
-----

One pipe carries six 400GbE ports. At 64-byte packets that is 3.57 G cells/s,
or 3.97 cells per cycle at 900 MHz, so four lanes a cycle carry the worst
case. The buffer reads one cell per bank per cycle, so the four lane cells of
one cycle are in four different banks, and each bank can serve one more read
(a copy) in every cycle in which it has no lane cell.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - case analysis
   * - func
     - 1111 ps
     - 4 ns
     - 20 ns
     - scan_en 0, test_mode 0
   * - shift
     - 10 ns
     - 10 ns, same tester clock as ``clk``
     - 20 ns
     - scan_en 1, test_mode 1
   * - capture
     - 1111 ps
     - 4 ns
     - 20 ns
     - scan_en 0, test_mode 1
   * - mbist
     - 1111 ps
     - 4 ns
     - 20 ns
     - scan_en 0, test_mode 0

The three clocks are asynchronous in func, capture and mbist. Every crossing
goes through ``mce_sync`` (two flops) and is bounded by ``set_max_delay
-datapath_only``. In shift, ``clk`` and ``reg_clk`` are one tester clock and
are timed as synchronous, so the lockup latch between their chain segments is
checked for setup and for hold at FF. The partition has ``clk`` only.

Every flip-flop has a synchronous reset from an ``mce_reset_sync`` of its own
domain, except the TAP controller, its instruction register and its MBIST
request flop, which IEEE 1149.1 requires to reset asynchronously from
``trst_n`` (TCK may be stopped while ``trst_n`` is low). These are not in the
scan chains. In test mode the reset synchronizers pass the pin through, so
the tester controls reset.

The partitions take their reset from the top: the top's synchronized core
reset is registered at the top and again at the partition input. The top
waits for every partition's ``ready`` before lowering the holds.

Top level
---------

In pipeline order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``mce_lane_in`` (x4)
     - pin registers of one lane, first-cell decode, bank decode
   * - ``mce_session`` (x4)
     - one 64x28 session table copy; lookup on a first cell; register access
   * - ``mce_buckets``
     - 64 token buckets in flops, with level flags for 1 to 4 tokens, four
       debit ports and refill; one-cycle update loop
   * - ``mce_admit``
     - per-port packet context for 6 ports, copy decision, copy numbers,
       truncation, per-bank copy credit, descriptor room, lane-to-bank
       crossbar select
   * - ``mce_xbar``
     - the registered per-bank requests to the partitions, the per-bank
       enqueue and slot registers, and the copy and return pin registers
   * - ``mce_desc``
     - staging queue, descriptor store on two 256x64 macros, prefetch and the
       descriptor output register
   * - ``mce_regs``
     - register port in ``reg_clk``, four-phase handshake into ``clk``, the
       core registers and the partitions' configuration bus
   * - ``mce_tap``
     - IEEE 1149.1 TAP and its MBIST request and status
   * - ``mce_mbist``
     - quiet-core entry, March C- on the six top macros, start and result of
       the partitions' engines

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``bank_req_in``
     - request, enqueue and slot registers; the request skid queue; the slot
       decrement alignment
   * - ``bank_subbank`` (x4)
     - conflict queue of ``CONFLICT_DEPTH``, enqueue queue, read-modify-write
       through one 128x64 register file, forwarding
   * - ``bank_copyq``
     - copy queue on one 128x64 register file, head prefetched in flops
   * - ``bank_release``
     - return queue and the release register at the partition pin
   * - ``bank_regs``
     - the bank's counters on the configuration bus
   * - ``bank_mbist``
     - March C- on the five register files

Shared: ``mce_sram_regfile``, ``mce_sram_session`` and ``mce_sram_desc``
(one wrapper per macro type, with the MBIST port mux), ``mce_march`` (one
March C- engine), ``mce_clock_gate`` (ICG with test enable), ``mce_sync``
and ``mce_reset_sync``.

Partition ports
~~~~~~~~~~~~~~~

Every signal between partition and top is registered on both sides.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset from the top, active low
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight chain segments
   * - ``req_valid``, ``req_ptr[12:0]``, ``req_copy``, ``req_num[11:0]``, ``req_cell[7:0]``
     - in
     - one dequeued cell of this bank; ``req_copy`` marks a copied cell,
       which is queued for a copy read with its copy number and index
   * - ``enq_valid``, ``enq_ptr[12:0]``, ``enq_refs[3:0]``
     - in
     - enqueue update
   * - ``slot_valid``
     - in
     - slot offer (already declined by the top where a lane cell meets it)
   * - ``copy_valid``, ``copy_ptr[12:0]``, ``copy_num[11:0]``, ``copy_cell[7:0]``
     - out
     - copy read
   * - ``ret_valid``, ``ret_ptr[12:0]``
     - out
     - pointer return
   * - ``lane_hold``, ``enq_hold``
     - out
     - the bank's share of the holds
   * - ``ready``
     - out
     - out of reset and cleared
   * - ``idle``
     - out
     - the clear is done, and no request, enqueue, copy queue read, copy read
       or return is pending (cells waiting in the copy queue do not count)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[2:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle configuration access
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - answer, two cycles after ``cfg_valid``
   * - ``mbist_start``
     - in
     - level; starts March C- on the five register files
   * - ``mbist_done``, ``mbist_fail[4:0]``
     - out
     - result, sub-banks 0 to 3 then the copy queue

At the partition pins, a request in cycle p that frees its pointer returns
it in p+3 without contention (see :doc:`interface`, Pointer returns), and a
slot in cycle q is answered in q+2 by a cell requested in cycle q-6 or
earlier. The slot is declined when the partition's ``lane_hold`` is high in
q+1. After ``lane_hold`` or ``enq_hold`` rises in cycle h, requests can
still arrive through h+6 and enqueue updates through h+4. ``cfg_addr`` k
selects counter k of ``BANK[n]`` (a read returns it and a write clears it),
and 6 and 7 read as 0.

Release path
------------

Cycle 0 is the cycle in which a lane presents the cell at the pins. A
register "in cycle k" is loaded by the edge that starts cycle k.

.. list-table::
   :header-rows: 1

   * - cycle
     - register or macro access
     - place
   * - 1
     - lane pin register
     - top, north edge
   * - 2
     - session table read (address from the pin register)
     - top, band
   * - 3
     - copy decision, port context, bucket update, per-bank request register
     - top, band centre
   * - 4
     - partition request register
     - partition, north edge
   * - 5
     - counter read
     - partition
   * - 6
     - write-back; release register at the partition pin
     - partition
   * - 7
     - ``ret_*`` pin register
     - top, north edge

The return is at the pins in cycle 7, against the required 8. The counter
read-modify-write has the register file's 227 ps read time (typical view), a
16-to-1 counter select, forwarding, the decrement and zero test, and the
write setup in cycle 5. The slot path is slot pin register (1), partition
slot register (2), copy read register at the partition pin (3) and
``copy_*`` pin register (4): a copy read answers its offer four cycles
later, against the required 5.

The copy read's decrement is delayed two cycles inside the partition, so
that it enters the request queue at the stage at which a lane cell of the
same pin cycle would. Since a bank with a lane cell offers no slot, the
request queue takes at most one entry a cycle.

Sub-bank
--------

A request goes from the skid queue into the conflict queue of its sub-bank.
Each sub-bank reads at most one counter a cycle, and writes its result back
in the next cycle, always: a write-back never waits. Empty queues are passed
through in the same cycle. Forwarding covers a read that meets the write to
the same counter in the same cycle (the register file then returns the old
word).

Enqueue updates do not read. They wait in the sub-bank's enqueue queue (8
entries) and are written in cycles without a write-back. A request whose
counter matches a waiting enqueue is not read until that enqueue is written.
While the enqueue queue holds seven or more updates, the sub-bank reads
nothing and the bank raises ``enq_hold``. A read stopped in one cycle
leaves the next cycle's write to the queue, so from then on the queue
drains one a cycle. At most one update a cycle arrives, however many the
hold loop still lets through, so the queue never holds more than eight and
always writes one in a cycle in which it holds eight. The hold rises
together with the read stop, so a stream of updates to one sub-bank is
stopped at the traffic manager before it can starve that sub-bank's reads.
The mark is high because the hold stops every enqueue of the block, and on
pointers drawn at random from every cell of each bank a low mark holds
enqueues often enough to cost throughput. You can prove the bound on the
sub-bank alone with ``make enqueue-proof``.

No write-back waits, so a zero written for a freed pointer is in the array
before the pointer leaves the partition, and a later enqueue of the same
pointer always comes after it.

Hold loop and skid depth
~~~~~~~~~~~~~~~~~~~~~~~~

A bank's skid queue raises the bank's ``lane_hold`` when it holds
``SKID_MARK`` or more requests. From the cycle in which the occupancy is seen
(t), the hold register at the partition pin is loaded in t+1, the top's
bank status register in t+2 and the top's pin register in t+3. The traffic
manager may still send lanes in cycles t+3 and t+4, which reach the partition
request register in t+8 at the latest. Requests then keep arriving for
cycles t+1 to t+8, and slot decrements stop one cycle after the partition's
hold (declined offers make none). At most 9 requests can enter after the
mark is seen, with nothing draining, so the skid has ``SKID_MARK`` + 9
entries: 13 with a mark of 4.

Return queue
~~~~~~~~~~~~

Up to four sub-banks can free a pointer in one cycle, and ``ret_*`` takes
one a cycle. The return queue has 8 entries. A read issued in cycle k can
push a pointer at the end of cycle k, so the decision for cycle k sees the
occupancy of cycle k-1 and must leave room for the reads of cycles k-1 and k
(four each) less two pops. Sub-banks therefore stop reading while the queue
holds more than two entries. Without contention the freed pointer goes
straight into the release register.

Copy queue
~~~~~~~~~~

The copy queue keeps copy cells in a 128x64 register file, one a word
(pointer, copy number, index). The top grants 128 credits a bank, so it
never overflows. Its head is prefetched into two flop entries so that a slot
can be filled every cycle.

Reference count models
~~~~~~~~~~~~~~~~~~~~~~

The ordering of the reference counts is model-checked in Murphi with rumur.
You run both models, and the variants below, with ``make model``.

The message model (``model/refcount_messages.m``) has one buffer manager and
one bank with two pointers of one or two references each. The buffer manager
enqueues a pointer, dequeues it with or without a copy, and enqueues it again
once it has come back. The bank takes requests in pin order, queues copied
cells for slots, applies decrements with match blocking and returns a
pointer at zero. A message that its receiver's state does not expect is an
error. The model checks that a pointer is returned exactly once and only at
zero, that its count always equals the references still held, and that
every pointer can always come back.

The pipeline model (``model/subbank_pipeline.m``) runs one sub-bank cycle by
cycle as this section states it. Its conflict and enqueue queues hold two
entries, the enqueue mark is two, the write-back of cycle k+1 is forwarded
to a read of the same counter in that cycle, and requests that match a
waiting update are blocked. Freed pointers go into the bank's 8-entry return
queue, into which three other sub-banks may each free one pointer a cycle.
The two pointers are counters of one word, and either can be freed and
enqueued again. A reference model checks the value of every read. A life tag
on each request and write checks that no operation of an earlier life of a
pointer changes its count, and two liveness properties check that the
queues can always drain and every pointer can come back.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - message
     - 32,260
     - 98,768
     - 0.9 s
     - no error
   * - pipeline
     - 5,432
     - 31,852
     - 0.5 s
     - no error, return queue reaches 8 entries

Both models pass. Each variant below turns one mechanism off and must fail,
and its failing sequence is written out as a bench case in ``model/cases``.

.. list-table::
   :header-rows: 1

   * - variant
     - check that fails
     - bench case
   * - message model without match blocking
     - decrement of a zero count
     - ``dequeue_behind_waiting_enqueue.txt``
   * - no forwarding
     - counter read differs from the reference
     - ``consecutive_decrements.txt``
   * - no match blocking
     - decrement read before its enqueue update was written
     - ``dequeue_behind_waiting_enqueue.txt``
   * - write-back of the whole word
     - counters at rest equal the reference
     - ``enqueue_beside_read.txt``
   * - enqueue updates before write-backs
     - enqueue update onto a counted pointer
     - ``reuse_while_writeback_waits.txt``

The models rest on these decisions, which the RTL keeps:

* A write-back writes only its own counter, through the bit mask. Forwarding
  is per counter, and a write-back of the whole word puts back the old value
  of a neighbouring counter whose enqueue update was written in the cycle of
  the read.
* Match blocking compares counter bits [12:2] of the request with every
  entry of the enqueue queue, including an update that arrives or is written
  in the same cycle. A blocked request is read in the cycle after its update
  is written, so only the write-back needs forwarding.
* The mark is taken from the occupancy at the start of the cycle.
* An enqueue update must reach the enqueue queue in an earlier cycle than the
  first request of its life reaches the conflict queue. The interface
  promises one cycle at the pins, so the enqueue path must not be longer
  than the request path.
* A freed pointer enters the return queue at the end of its read cycle. The
  model hands it to the buffer manager one cycle later and lets its next
  enqueue update arrive in the cycle after that, earlier than the pins allow.
  The zero is written one cycle after the read, so it always lands before
  the new count.
* A copied cell's request does not touch its counter. Only the copy read's
  decrement does, and it enters the request path behind the lane requests.
* A single waiting enqueue update can wait for as long as the sub-bank reads
  in every cycle. This does no harm, because a request for its pointer stops
  the reads at the head of the conflict queue and frees the write port in
  the next cycle.

The models leave out core reset, the counter clear and MBIST, which discard
or stop all traffic. They have no skid queue or hold loop: a request arrives
only when its conflict queue has room and an update only when its enqueue
queue has room, so the queue depths against the hold loop rest on the
derivations above. Copy credit, descriptor room and the copy eligibility
delay are also left out, and a queued copy may take any later slot. Counts
stop at 2 and an enqueue count of 0 is not sent. Liveness is checked as
reachability: from every state the queues can drain, which does not bound
how long a request waits.

Descriptor store
----------------

Up to four copies can end in one cycle. With single-cell packets, two lane
cells and two idle slots a cycle, two copies a cycle are made, so the store
must take and give two descriptors a cycle. Ending descriptors go into a
staging queue of 8 flop entries that takes four a cycle. Each admitted copy
reserves a staging entry from admission until its descriptor is written to a
macro, so the staging queue cannot overflow and at most 8 copies are open or
waiting. Each store word holds two descriptors (a second half with zero cells
copied is empty). Words alternate between the two 256x64 macros, so one
macro can be written while the other is read. A two-word prefetch feeds the
output register. The store holds 512 words, 512 to 1,024 descriptors.

Buckets
-------

Each bucket keeps an 8-bit level, an 8-bit burst, a 4-bit rate and
registered flags for a level of at least 1, 2, 3 and 4. Lane i's grant is
the flag of its bucket for (number of earlier lanes of the cycle admitted
from the same bucket) + 1, a 64-to-1 select. Each bucket's next level
depends only on its own grants and refill, so the update loop closes in one
cycle.

Size
----

The estimates are 22,000 cells per partition and 16,000 at the top. The
partition's sizing parameter, ``CONFLICT_DEPTH``, is set within its accepted
range of 4 to 16 to the value whose synthesized size comes nearest the
estimate. The first synthesis gave 7,376 cells at 4 and 8,585 at 16, so the
depth is 16, and the partition now synthesizes to 8,631 cells. No depth
reaches the estimate, and no logic is added to reach it.

The partition outline is derived from synthesis as follows, with every flop
counted at the size of its scan twin:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value at depth 16
   * - standard-cell area
     - 1,507.3 um2
   * - five 128x64 register files
     - 1,404.5 um2
   * - core at 54% utilization
     - 5,392.2 um2
   * - core, rounded to rows (0.27 um) and sites (0.054 um)
     - 73.440 x 73.440 um
   * - die, with a 1.08 um margin
     - 75.600 x 75.600 um (5,715.4 um2)

The top's height is set by the tallest stack in the band, at its east end,
and its width by the 2.5:1 ratio:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - core margins, south and north
     - 2 x 1.08 um
   * - partition row
     - 75.60 um
   * - corridor over bank 3's north pins
     - 8.00 um
   * - descriptor macros, upright
     - 42.00 um
   * - rows above them for the port registers
     - 14 x 0.27 = 3.78 um
   * - stack, rounded up to whole rows
     - 131.76 um (488 rows)
   * - width at 2.5:1
     - 329.40 um
   * - die
     - 43,402 um2
   * - four partitions, two edge margins of 3 um
     - 302.40 + 6.00 um
   * - three channels
     - 3 x 7.00 um
   * - band, core width by the depth above the partition row
     - 327.24 x 54.00 um

A narrower and taller partition gives no smaller die, because the stack
above the partition row does not shrink with it, so the partition keeps its
outline and layout. Release 1.0 took the width from four partitions and
five 12 um channels instead (361.8 x 144.72 um, 52,360 um2), which left the
band about a quarter used.

Floorplan
---------

The partition outline follows from its synthesized cell area and macro area
at 54% utilization. In the partition the four sub-bank register files form
two facing pairs in the south half, pins facing the logic between them; the
copy queue register file is in the north-east corner. Request, enqueue, slot,
copy and return pins are on the north edge.

The top's outline follows from the stack at the east end of the band, as
derived above. The partitions sit in a row along the south edge, bank 0 at
the west, 3 um from the west and east edges with 7 um channels between them.
A band along the north edge, 54 um deep, holds the pin registers, lanes,
session tables, buckets, admission, crossbar and the descriptor store. The
two descriptor macros stand upright at the east end as a facing pair, 8 um
above bank 3, with the staging queue and read prefetch in the 26 um between
them, next to their pins. The four session tables stand in a column at the
middle of the band beside admission.

The lane pins, interleaved bit by bit in the traffic manager's order, take
the middle of the north edge; each bank's enqueue, slot, copy and return pins
lie above its partition, and the descriptor pins at the east end. Register
port, TAP and resets are on the west edge, scan and test pins on the east
edge, each on the band's part of its edge, so that no pin lies beside a
partition. The east pins also keep off the span of the descriptor macro
that stands against that edge. ``clk`` enters at the middle of the south
edge, in the channel between banks 1 and 2.

Frozen north-edge pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane pins run west to east bit by bit, with the four lanes interleaved:
for each field in the order valid, ptr, port, cell, last, mirror, session,
and each bit b from 0 upwards, lanes 0, 1, 2, 3 (``lane_valid[0]``,
``lane_valid[1]``, ``lane_valid[2]``, ``lane_valid[3]``, ``lane_ptr[0]``,
``lane_ptr[15]``, ``lane_ptr[30]``, ``lane_ptr[45]``, ``lane_ptr[1]``, ...),
then ``lane_hold`` and ``enq_hold``.

Power grid and IR drop
----------------------

The partition uses M1 and M2 rails, M5 straps (which also cross the register
files' M4 stripes) and M6 straps that are its supply pins. The top adds M7
straps, landing on the partitions' M6 pins, and an M8 and M9 mesh under a
bump array at 50 um pitch, VDD and VSS in a checkerboard. Each bump is fed
as several points on the M9 straps under its pad.

The requirement is 3% static drop per rail at 1.25 times full-rate mirroring
power. Drop scales with current, so at the workload's own power the limit is
3% / 1.25 = 2.4%. The two levels' drops add; the partition is fed over M6
pins across its whole area, so it gets 0.4% and the top 2.0%.

Test
----

Full scan with 32 chains. Each partition holds 8 segments of equal length,
and the top 32. Chain n runs ``scan_in[n]``, top segment n, partition n/8
segment n mod 8, then ``scan_out[n]``. A lockup latch (DLLx1) is placed at
every partition entry and exit and at every clock-domain change in a chain.
Scan flops are swapped after the floorplan and stitched by placement.

The macro models written for simulation take the plusarg ``+mem_stuck_bit=N``,
which sticks read bit N of every instance at 0. The bench run
``mbist_faults`` uses it to show that every one of the 26 engines reports a
fault in its own macro.

Spare cells
-----------

From release 1.3 both levels hold spare clusters for metal-only changes. A
cluster is 13 RVT cells (2 ``INVx2``, 2 ``NAND2xp5``, 2 ``NOR2xp33``,
``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``AO22x1``, ``BUFx4``, ``SDFHx1``
and the ``TIELOx1`` that ties every input), with one more ``SDFHx1`` for
each further clock of the registers around it. Every cell must have a spare
of each type within 20 um, and every register a spare flop of its own clock,
between cell centres. On a regular grid the worst distance is half of each
pitch, so the partition's 73.44 um core takes 4 x 4 clusters (18.4 um) and
the top's 327.2 x 54.0 um band 17 x 3 (18.6 um), which leaves a little over
a micron for clusters moved off the memories. Spare flops sit on the
nearest ungated clock leaf of their clock, one a leaf, and stay out of the
scan chains. ``runs/spare-cells.rst`` gives the derivation and the runs.

Revision ID by a metal-only change
----------------------------------

Release 1.4 marks the register map that holds ``DROPS_CREDIT``: ``ID``
reads 0x5C0E_0002 and the TAP's IDCODE carries version 1 (0x1C0E_0001).
Nothing else changes, and the change is made in the metal layers of the
routed 1.3 top alone. Every base layer is that of 1.3, with the same cells
in the same places and the fill included, and the partition is not
touched. In the netlist three flops change: bits 0 and 1 of ``reg_rdata``
invert in the cycle in which the register port loads ``ID`` for a read,
and bit 28 of the TAP's data shift register inverts in Capture-DR with
IDCODE selected.

Each changed flop takes a spare ``XOR2xp5`` in front of its D pin, fed by
the old D net and by a select that is high exactly in that load cycle. The
select must hold the synchronous reset and, for ``ID``, the read: without
the reset a reset cycle that finds the port in its check state would load
a 1 into ``reg_rdata[1]``, and without the read a write to ``ID`` would be
answered with nonzero data. ``scripts/metal_patch.py`` derives the select
from the 1.3 netlist and the synthesized 1.4 netlist. It takes an existing
net where one equals the select, and otherwise an AND of up to four
literals of existing nets, built from spare ``NAND2xp5``, ``NOR2xp33`` and
``INVx2``. A select that feeds flops in more than one cluster is driven by
a spare ``BUFx4``, since a ``NOR2xp33`` over that distance comes within a
few picoseconds of the 320 ps slew limit at SS. Each spare is the nearest
free one of its type to its load, and the solver proves every changed
flop's new D function equal to the 1.4 next state before the layout stage
runs.

The layout stage routes only the nets that the patch touches, with every
other net held as special wiring, on M2 to M5 with pins on M1, so that the
masks from V5 up are those of 1.3. It runs no repair, antenna, placement or
fill step. A timing, slew or capacitance miss is mended by another choice
of spares or one more spare buffer. ``runs/metal-eco.rst`` records the
runs.

1.0 GHz grade
-------------

Release 2.0 is a second speed grade of the 1.4 design, with ``clk`` at
1000 ps in func, capture and mbist. Four lane cells a cycle then carry
4.0 G cells/s against the pipe's 3.57 G cells/s. ``reg_clk`` (4 ns),
``tck`` (20 ns) and the shift clock (10 ns) are unchanged, and the 900 MHz
grade stays released as 1.4. The RTL is that of 1.4 with IDCODE version 2
(0x2C0E_0001), and ``ID`` stays 0x5C0E_0002. Every port keeps the cycles of
1.4 exactly: a copy read leaves in t+4 of its slot and a return in t+7. No
register stage is added to close timing, because a stage would move these
cycles or lengthen the hold loop on which the skid depth rests.

Every other limit is that of 1.4: 35 ps setup and 8 ps hold uncertainty,
5% on-chip variation, sign-off at SS and FF, SLVT at most 28% of cells,
hold buffers under 8% of cell area, 32 chains within 2% with lockup
latches, March C- on all 26 macros at the core clock, and routing on M1 to
M5 in the partition and M1 to M7 at the top. The static drop limit is 3%
at 1.25 times full-rate power with ``clk`` at 1 GHz, split 2.0% for the top
and 0.4% for the partition as derived under Power grid and IR drop.

Budgets at 1000 ps
~~~~~~~~~~~~~~~~~~

The port budgets keep their absolute figures (500 ps in, 445 ps and 555 ps
out, 2 ns on the register port and 10 ns on the TAP), so the period's loss
of 111 ps falls entirely inside the block. After 35 ps of setup
uncertainty the paths inside have:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - path
     - port budget
     - 1111 ps
     - 1000 ps
   * - one ``clk`` cycle after uncertainty
     -
     - 1076 ps
     - 965 ps
   * - ``lane_*``, ``slot_*``, ``enq_*``, ``desc_ready``, ``scan_in`` to
       the first register
     - 500 ps
     - 576 ps
     - 465 ps
   * - register to ``copy_*``, ``ret_*``, ``lane_hold``, ``enq_hold``
     - 445 ps
     - 631 ps
     - 520 ps
   * - register to ``desc_valid``, ``desc_data``
     - 555 ps
     - 521 ps
     - 410 ps
   * - partition boundary, inside the partition
     -
     - 276 ps
     - 276 ps
   * - partition boundary, the top's flop and the wire across the band
     -
     - 800 ps
     - 689 ps
   * - reset pins and clock crossings, maximum delay
     -
     - 1111 ps
     - 1000 ps

The partition keeps its 276 ps at both periods (an input buffer and setup
on the way in, clock-to-output and an output buffer on the way out), so
the top's side of every boundary path takes the whole loss. Outside shift,
``scan_out`` must still be settled 100 ps before the next rising edge of
``clk``. It leaves its partition through an exit lockup latch
that opens on the falling edge and runs across the band to the east edge, so
the partition's exit latches and ``scan_out`` port buffers are SLVT. The
partition times ``scan_out`` only in shift and would otherwise leave them
as placed.

Core period
~~~~~~~~~~~

The core period is set in one constraints file per grade:
``constraints/grade_900.sdc`` sets ``::core_period`` to 1111 and
``constraints/grade_1000.sdc`` to 1000. Func, capture and mbist of every
sign-off configuration read that file before the level's own constraints.
The constraints take the clock, the reset and crossing bounds and the
partition's boundary split from it, with ``partition_keep`` at 276 and the
boundary at the period less 35 ps and 276 ps. Synthesis and every layout
script source the file that ``GRADE_SDC`` names and stop without one. Make
sets it for each build folder: the folders under ``build/layout/grade``
take ``grade_1000.sdc`` and every other folder ``grade_900.sdc``.

The sign-off command does not pass a configuration's variables to the
constraints, so each partition configuration also states the boundary of
its grade in its port budget (0.8 ns for 1.x, 0.689 ns for 2.0). A change
of the split must be made in both places.

The hand-off SDC must stay plain SDC. Its writer resolves the period and
every figure that the constraints compute into numbers and drops the lines
that compute them. Written again on the 1.4 databases after this change,
all twelve func, capture and mbist hand-off SDCs came out byte for byte
equal to the 1.4 hand-off of the working build.

Outlines and pins
~~~~~~~~~~~~~~~~~

Both levels are laid out afresh from synthesis at 1000 ps with SLVT cells
available, in ``build/layout/grade``. The outlines are not derived again
from the grade's area as under Size. They are fixed at those of 1.4
(partition core 73.44 x 73.44 um and die 75.6 x 75.6 um, top die 329.4 x
131.76 um), so that 2.0 drops into a chip floorplan made for 1.4. The pin
placer follows the netlist and would move the pins, so every signal pin of
both levels is instead placed at the centre, size and layer of its shape
in the routed 1.1 layout (``PIN_SOURCE``). The floorplan stops where a port
is left without a shape. Each level's LEF must then equal 1.1's in every
pin and in signal order, and the top's must equal 1.4's as well, which the
LEF pin comparisons of the grade check.

The 1.3 spare clusters are placed after routing by the same script and on
the same grids, and the timing ECO follows them. The top's ECO may take
out a hold buffer of a failing setup path where that path keeps 10 ps of
hold without it.
