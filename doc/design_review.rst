Sculpin-MCE design review
=========================

The plan of Sculpin-MCE was checked before design work by working concrete
cases through it, and only faults that could be shown with a failing case are
listed. Faults R1 to R9 come from that first review, and R10 to R13 held
against the plan as first written. R14 and R15 are the two cases of a second
review that the first answers had left open, R16 is a derivation that
the RTL did not match, and R17 comes from the review of the smaller outline
of release 1.1. R18 to R21 come from the review of the functional ECO of
release 1.2, R22 to R25 from the review of the spare cells of release
1.3, and R26 from the review of the metal-only change of release 1.4.
R27 to R31 come from the review of release 2.0, the 1.0 GHz grade, and R32
to R35 are faults of the signed-off 2.0 design, each shown by a bench run or
a bad input before it was mended. The
specification in :doc:`plan` and :doc:`interface` carries every fix below,
and you will find the test or run that covers each fault in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The packet context was kept per lane and read a cycle before the
       previous cell's decision. When port 2 sends cells 0, 1 and 2 on lanes
       0, 1 and 0, cell 1 is decided from a stale context and misses its copy
       or joins an older one. A copy whose last cell arrives on another lane
       never ends, and its descriptor room leaks.
     - The context of each of the six ports is held in flops in
       ``mce_admit`` and is read and written in the decision cycle.
     - Bench run ports, with one port's packets spread over all four lanes
       and every copy compared cell by cell with the reference model.
   * - R2
     - high
     - Four single-cell mirrored packets in one cycle end four copies, but
       two single-port descriptor macros take at most two writes. Choosing
       the macro by slot parity fails whenever a read and a write fall on the
       same macro. Two lane cells and two idle slots a cycle need two
       descriptors a cycle in and out.
     - An 8-entry staging queue takes four descriptors a cycle and is counted
       at admission. Each word holds two descriptors, words alternate between
       the macros, and a two-word prefetch lets one macro be written while the
       other is read.
     - Bench run workload, in its phase of two single-cell lane packets and
       two slots a cycle. Bench run ports, with four single-cell mirrored
       packets in one cycle.
   * - R3
     - high
     - About nine requests can still reach a sub-bank after its mark is
       passed. With every lane cell of bank 2 in sub-bank 0 and an enqueue to
       that sub-bank in every cycle, nothing drains, so an 8-entry conflict
       queue overflows for any mark and a release is lost.
     - A skid queue of ``SKID_MARK`` + 9 entries in each partition absorbs the
       whole hold loop and raises ``lane_hold``. A full conflict queue stops
       the skid, so ``CONFLICT_DEPTH`` sets only the throughput.
     - Bench run subbank, with same-sub-bank lanes and enqueues at full
       rate and every pointer returned at the end. Queue occupancy inside the
       bank is judged only through the holds and the returns.
   * - R4
     - medium
     - Up to four sub-banks of one bank can free a pointer in the same cycle,
       for example when they drain together after a hold, but ``ret_*``
       carries one pointer a bank a cycle.
     - Each bank has an 8-entry return queue, and its sub-banks stop reading
       while it holds more than two entries. Only the contention-free return
       is bound to 8 cycles.
     - Bench run subbank, with slot offers and lane releases freeing pointers
       of one bank in the same cycle. Sub-bank model in ``make model``.
   * - R5
     - high
     - Enqueue updates could not be refused. An update sent in the first
       cycle after ``rst_n`` rose met a pin register still in reset and was
       dropped, and the stale count later leaked the pointer or freed it
       twice.
       A core reset in mid-traffic lost the releases held in the queues.
     - Both holds rise within two cycles of ``rst_n`` falling and stay high
       through the reset and the 128-cycle counter clear. A core reset
       discards all traffic state, and the buffer manager rebuilds its free
       list.
     - Bench run resets, with each reset alone in mid-traffic and a lane
       cell, an enqueue and a register access in the first cycle after each
       reset ends.
   * - R6
     - medium
     - An MBIST run started through the TAP during traffic handed the macros
       to March C- while counts and queues were live, so releases read test
       data and pointers leaked.
     - MBIST starts only on a quiet core, with both holds high, slots
       declined and every queue empty. The holds stay high until the next
       core reset, and session accesses during MBIST end with ``reg_err``.
     - Bench run mbist, started during traffic, checking the holds and the
       pass result. MBIST simulation through the TAP on the final netlist.
   * - R7
     - medium
     - In shift, ``clk`` and ``reg_clk`` were asynchronous, so the lockup
       latch between their chain segments was untimed. A tester offset
       between the two clocks made every chain one bit short.
     - In shift both clocks come from one tester clock with aligned edges
       and are timed as synchronous, so the hop is checked for setup and for
       hold at FF.
     - Shift-mode timing at FF with the lockup hops reported. Scan shift
       simulation through every chain on the final netlist.
   * - R8
     - medium
     - Macro power alone is about 0.7 W/mm2 over the top. With one source
       point a bump and VDD and VSS bumps in a 50 um checkerboard, the kit's
       own figures scale to more than 2% drop before any cell power is added.
     - Each bump feeds several points on the M9 straps under its pad, the M8
       and M9 straps are widened there, and the drop at workload power is
       split as 2.0% at the top and 0.4% in the partition.
     - Grid-only IR run with the macro estimates at the first floorplan, then
       the sign-off IR check at both levels.
   * - R9
     - medium
     - The first outline of 365 x 146 um could not hold four 80 um
       partitions, the descriptor macros, the west logic and 12 um channels,
       which need a row of at least 397 um.
     - The partition row sets the width and the 2.5:1 ratio sets the height.
       The partition outline is derived from its synthesized cell and macro
       area at 54% utilization (75.60 x 75.60 um at ``CONFLICT_DEPTH`` 16), so
       the top is 361.8 x 144.7 um with 11.88 um channels, and the descriptor
       macros sit in the 67.0 um band along the north edge (:doc:`plan`, Size
       and Floorplan).
     - Floorplan check script in CI (outline ratio, channels, utilization,
       keep-outs, pin sides).
   * - R10
     - high
     - ``trst_n`` could not reset the TAP while TCK was stopped. A random
       MBIST request at power-up then raised both holds and kept the lanes
       held for good.
     - The TAP state, the instruction register and the MBIST request flop
       are reset asynchronously from ``trst_n``, as IEEE 1149.1 requires, and
       are left out of the scan chains.
     - Bench run mbist, with ``trst_n`` pulsed while TCK is stopped and a
       core reset after it.
   * - R11
     - high
     - When enqueue writes had priority on the write port, the write-back of
       a count that had reached zero could wait while its pointer was already
       returned. The pointer's new enqueue update was written first, and the
       delayed zero then overwrote the new count.
     - A write-back is made in the cycle after its read and never waits
       (:doc:`plan`, section Sub-bank). Enqueue updates wait for a cycle
       without a write-back instead.
     - Bench run subbank, reusing a pointer while its sub-bank is busy.
       Sub-bank model in ``make model``.
   * - R12
     - high
     - When a write-back took the write port, the enqueue update of that
       cycle had nowhere to wait and was lost, so its pointer kept a stale
       count.
     - Each sub-bank has an 8-entry enqueue queue. A request whose counter
       matches a waiting update is not read until the update is written, and
       seven or more waiting updates stop reads and raise ``enq_hold``.
     - Bench run subbank, with enqueues and releases sustained on one
       sub-bank. Sub-bank model in ``make model``.
   * - R13
     - high
     - With ``desc_ready`` registered at the pin, the output register saw a
       take one cycle late, so a beat was either presented twice or replaced
       before it was taken.
     - ``desc_ready`` is not registered and loads the descriptor output
       register directly, so the next beat is at the pins in the following
       cycle.
     - Bench run egress, with ``desc_ready`` toggled every cycle, held low
       for long stretches and at random.
   * - R14
     - medium
     - An MBIST request made while copies wait in a copy queue leaves them
       there, and March C- overwrites the queue. Their copy reads do not
       leave, so their pointers keep a count and are not returned. The
       specification did not say so, and a buffer manager that waits for
       those returns would hang.
     - The specification states which copy cells are discarded, that their
       reads decrement no count, and that the next core reset clears every
       count while the buffer manager rebuilds its free list (:doc:`interface`,
       section Test access port).
     - Bench run mbist, with 16 copies queued in every bank at the request,
       slots offered to one bank a cycle across it, session accesses ending
       with ``reg_err``, the pass result, and the discarded pointers used and
       returned once each after the core reset.
   * - R15
     - high
     - If a lane release and a copy-read decrement of one bank reached the
       bank's skid queue in the same cycle, the merge would keep only the
       decrement, and the lane release and its pointer would be lost.
     - None needed. Both take four cycles from the pins to the skid queue,
       so they meet only for a slot offered in the cycle of a lane cell of the
       same bank, and the top declines that slot.
     - Bench run subbank, with slots offered to each bank at every offset
       from three cycles before to three after one of its lane cells, singly
       and all together, and every pointer counted as returned exactly once.
   * - R16
     - high
     - The skid depth was derived with the top's hold pin register loaded
       in t+2 after the occupancy is seen. The RTL registers each bank's hold
       once more at the top, so the pin rises in t+3, lanes can arrive up to
       t+8, and 9 requests can enter after the mark. The 12-entry skid (mark
       4 + 8) could then overflow and lose a release.
     - The skid has ``SKID_MARK`` + 9 = 13 entries, and the derivation in
       :doc:`plan` (Hold loop and skid depth) counts the bank status register.
     - Bench run subbank, which drives every bank's skid through the whole
       hold loop: 9 requests enter after the mark, and the skid holds 12
       entries with a pop in the same cycle. The bench cannot see the skid, so
       ``make sim-skid`` reads its occupancy in every run on the RTL and fails
       on an overflow (``runs/skid-depth.rst``).
   * - R17
     - high
     - A first smaller outline (322.4 x 128.96 um, partitions reshaped to
       71.6 x 79.8 um) left a band 47 um deep. The east end must stack an
       8 um corridor over bank 3's pins, the 42 um descriptor macros and rows
       for the port registers of 67 descriptor and 67 bank 3 pins, about
       54 um, so the descriptor pair did not fit and the staging queue and
       prefetch had no rows near it. A reshaped partition does not help,
       since the stack does not shrink with it.
     - The top's height is derived from the east-end stack (131.76 um, 488
       rows) and its width from 2.5:1 (329.4 um), with the partition
       unchanged, 7 um channels and 3 um edge margins, 43,402 um2 against
       the goal of 43,500 um2. Staging and prefetch stand between the facing
       descriptor macros, and the west and east pins on the band's part of
       their edges.
     - The floorplan check in CI (band stack, pins clear of the partitions,
       descriptor store between the macros, channels, ratio) with two bad
       floorplans that must fail it, a top routed with no violation, and the
       release run's die and band-utilization figures
       (``runs/outline-recovery.rst``, ``runs/release-1.1.rst``).
   * - R18
     - high
     - Written as ``dropped_room <= requested & token & ~room[rank]`` and
       ``dropped_credit <= requested & token & room[rank] & ~credit_ok``, the
       changed registers' fan-in cones reach every lane's token select, the
       session-table outputs and the earlier lanes' admissions. No register
       name matches inside them, so about 1,000 gates would be copied onto
       the one-cycle bucket loop with every existing cell locked.
     - The count is split one stage after the decision from 1.1 registers:
       ``dropped_room``, ``admitted_q`` and a new registered copy of the room
       flags, ``room_q``. A room drop counts as a credit drop where room was
       free at the lane's rank among ``admitted_q``.
     - The ECO patch report: no register of the decision cycle changed, 80
       registers changed and 42 were added, 366 gates added and 80 removed
       (``runs/functional-eco.rst``), the ECO configuration's goals on cells
       added and removed, and the ECO top's setup and hold in the release
       run.
   * - R19
     - high
     - About 45 new flops placed together beside ``u_regs`` and stitched into
       the nearest chains would lengthen one or two chains by 20 to 35 flops,
       5% to 8% above chains of 420, against the 2% limit.
     - Each chain takes at most two new flops: each joins the nearest chain
       still under that quota, behind a flop of its own clock, with a lockup
       latch wherever a chain changes clock.
     - The chain-length check on the ECO top, the scan shift simulation
       through every chain on the ECO netlist, and the chain map against
       1.1's in ``runs/functional-eco.rst`` (420 to 421 flops before, 420 to
       423 after).
   * - R20
     - medium
     - Four single-cell copies a cycle with ``desc_ready`` always high fill
       staging in two cycles, since the store writes two descriptors a
       cycle, and then two copies a cycle are dropped for room while the
       store is nearly empty. A register description that says room means
       a full store misleads software.
     - Room is defined as a staging entry at admission, which runs out when
       the store is full or when more copies end in a cycle than the store
       writes (:doc:`interface`, Register port).
     - The bench case of the patched copy with four single-cell copies a
       cycle and the egress always ready, which checks ``DROPS_ROOM``
       against the model (case "four copies a cycle" of the drop split in
       bench run ``limits``, ``eco/tb.patch``).
   * - R21
     - low
     - At four drops a cycle a counter saturates after about 1.2 s. Release
       1.1 then reads 0xFFFF_FFFF, while 1.2 can read 0xFFFF_FFF0 and 0x20,
       whose sum is larger, so a check written from "the sum equals 1.1's
       count" fails.
     - The sum holds until either counter saturates or is cleared
       (:doc:`interface`, Register port).
     - The reference model's counters, which clip each counter alone, and
       its sum check, which holds only while neither counter has saturated
       or been cleared alone (``eco/tb.patch``). No bench run reaches
       saturation.
   * - R22
     - high
     - On the 17 x 3 grid of the top, 9 of the 51 grid points fall on the
       two descriptor memories or in the 26 um gap between them. The gap
       and the rows above the pair form the ``desc_store`` region, where the
       detailed placer leaves no cell of another group, so those clusters
       would land beside the region, and a staging register at
       (298.6, 115) um would be at least 31.7 um from a spare.
     - A cluster whose grid point lies on or between the descriptor
       memories joins ``desc_store`` and is placed in the gap or the rows
       above them, where the region's rows are the nearest free rows. The
       two points that lie 0.96 um inside the memories' lower edge take the
       rows just below it, which are nearer and outside the region.
     - The reach check on the 1.3 top (``make checks``), each spare type
       and each clock within 20 um: 19.33 um at most
       (``runs/spare-cells.rst``).
   * - R23
     - medium
     - The partition's core is 73.44 um square. Twelve clusters on a 4 x 3
       grid reach 21.4 um (the north-edge port registers between grid
       columns), and a 3 x 4 grid puts its middle column on the seam of
       the back-to-back sub-bank memories.
     - 4 x 4 clusters in the partition, 208 cells (2.1%), derived from the
       core (``runs/spare-cells.rst``).
     - The reach check on the 1.3 partition (18.55 um at most) and the
       partition's ``cells_added`` goal of exactly 208 in
       ``signoff/mce_bank_eco2.toml``.
   * - R24
     - low
     - The functional ECO's patch script takes every flop of the routed
       database as a register and stops when one is missing from the new
       netlist. The spare flops are in no synthesized netlist, so the next
       function change derived the 1.2 way would stop before writing a
       patch.
     - ``scripts/eco_patch.py`` leaves ``spare_*`` instances out of its
       register matching.
     - The 1.2 patch derived again on the 1.3 top against the 1.2 patched
       netlist, which must find 670 spare cells, no register changed,
       added or missing, and an empty patch (``make spares-rederive``, part
       of ``make signoff``).
   * - R25
     - low
     - The register port's registers (``reg_rdata``, ``reg_ack``,
       ``reg_err``, ``port_state``) run on ``reg_clk``, and 1.2 changed
       three of them. With ``clk`` spare flops alone near them, a later
       change that needs one more ``reg_clk`` bit either crosses domains
       without a synchronizer or moves a spare flop's clock pin onto the
       ``reg_clk`` tree, whose leaves were delayed to meet shift hold at FF.
     - Each spare flop takes the clock of the registers around it. Every
       register has a spare flop of its own clock within 20 um, with at
       most one spare flop a leaf net: five ``reg_clk`` and two ``tck``
       spare flops at the top beside 51 on ``clk``.
     - The reach check for each clock (``reg_clk`` 15.28 um, ``tck``
       17.20 um, ``clk`` 18.60 um at the top), and shift hold at FF in the
       sign-off of ``sculpin_mce_eco2``.
   * - R26
     - high
     - The patched copy of 1.4 holds only the RTL and the bench. The
       four-state reset simulation compared ``ID`` with 0x5C0E_0001 and
       IDCODE with 0x0C0E_0001, both typed into it, so on the 1.4 netlist
       it logs two errors and ``make signoff`` stops. The hand-off built
       the TAP instruction table from the checkout's TAP, which still
       captures 0x0C0E_0001, so the table would hand over version 0 for a
       netlist that captures version 1.
     - The reset simulation takes the expected values from the constants
       of the RTL that the netlist under test was built from
       (``TOP_SOURCE``), the TAP table is built from the same source's
       TAP, and :doc:`interface` gives both values by release.
     - The reset simulation on the 1.3 netlist (0x5C0E_0001, 0x0C0E_0001)
       and on the 1.4 netlist (0x5C0E_0002, 0x1C0E_0001), both in ``make
       signoff``; a source with ``ID_VALUE`` renamed, which the extraction
       rejects (``make sim-reset-case``); and the hand-off's TAP table
       check on the 1.4 top.
   * - R27
     - high
     - The means of closing the grade were to be chosen from its first
       placement at 1000 ps. Setup at placement counts estimated wires and
       ideal clocks, so it names other paths, by other amounts, than the
       routed layout. Means chosen from it aim at paths
       that close by themselves and can miss the ones that remain.
     - The gap is read from the routed 1.4 databases and their sign-off
       reports: every setup endpoint that would fail or come near failing
       once 111 ps are taken off its slack, grouped by cone, each group
       with the means that its worst path calls for.
     - ``runs/speed-grade.rst``, section Gap at 1000 ps, and the runs
       after it. Runs 1 and 2 were started before the endpoint list was
       finished, and the record reads them against it afterwards.
   * - R28
     - high
     - The partition outline is derived from its synthesized area at 54%
       utilization (:doc:`plan`, Size). Synthesis at 1000 ps with SLVT
       cells changes that area, so a derived outline, and the top's die
       that rests on it, would differ from 1.4's. The pins move as well:
       the pin placer follows the netlist, and the grade's partition came
       out with 157 of its 205 pins moved. A chip built for 1.4 could then
       not take 2.0 in its place.
     - Both outlines are fixed at 1.4's (partition core 73.44 x 73.44 um,
       die 75.6 x 75.6 um, top die 329.4 x 131.76 um). Every signal pin of
       both levels is placed at the centre, size and layer of its shape in
       the routed 1.1 layout (``PIN_SOURCE``), and the floorplan stops
       where a port is left without one.
     - The ``[frozen]`` check of ports, pins, pin order and outline
       against the routed 1.1 levels in ``signoff/mce_bank_1ghz.toml`` and
       ``signoff/sculpin_mce_1ghz.toml``. The floorplan check of both grade
       levels. The LEF pin comparisons of both levels against 1.1's LEF
       (``build/layout/grade/*/lef_pins.txt``) and of the top against
       1.4's (``make grade-lef-1.4``), each of which must report every pin
       equal in name, direction, use, shapes and signal order.
   * - R29
     - high
     - At 1000 ps the cheapest fix for a port path short of time is one
       register stage more. Ahead of the copy-read pins it moves a copy
       read from t+4 to t+5 of its slot, and ahead of the return pins a
       return from t+7 to t+8, which still meet the limits of 5 and 8
       cycles but not the cycles that a buffer manager built for 1.4
       expects. A stage on the request or hold path also lengthens the
       hold loop on which the 13-entry skid rests (R16).
     - The grade keeps every register stage of 1.4, and its RTL differs
       from 1.4's only in the IDCODE version. The bench fails a copy read
       that does not leave in t+4 of its slot and a return without
       contention that does not leave in t+7.
     - ``make grade-cycle-cases``, which passes only when the latency run
       passes the grade at 7 and 4 cycles and fails each of the two bad
       copies (one register stage more ahead of the copy-read pins, or of
       the return pins) with the message of its cycle rule. ``make
       sim-skid`` on the grade's copy (``SKID_SOURCE=build/grade/src``,
       set by ``GRADE=2.0``), in which every bench run must pass without
       a skid overflow.
   * - R30
     - medium
     - The top's static drop was 1.80% of its 2.0% at the 900 MHz
       workload. The switching current grows with the clock, so at 1 GHz
       the same grid is left with little or no margin.
     - The requirement stays 3% at 1.25 times full-rate power, now with
       ``clk`` at 1 GHz, split 2.0% for the top and 0.4% for the
       partition. Where the top needs more metal, the lever is the M7
       straps over the band, which leaves the supply pins on M9 and the
       chip's bump plan as they are.
     - The sign-off ``ir`` check of ``mce_bank_1ghz`` and
       ``sculpin_mce_1ghz``, whose design files give ``clk`` at 1.0 ns.
   * - R31
     - medium
     - The constraints gave the clock period and the maximum delays of
       the reset pins and the clock crossings as 1111 ps, and the
       partition's boundary as 800 ps, all as literals. A grade that changed the clock
       alone would bound resets and crossings by a period that the chip
       does not run, and would give the partition 165 ps of the 276 ps it
       needs. A computed period in the hand-off SDC, on the other hand,
       is not plain SDC, and a chip's timer cannot read it.
     - One constraints file per grade sets the core period, and the
       clock, every bound of one core period and the partition's boundary
       split are computed from it. The hand-off SDC writer resolves the
       period and the computed figures and drops the lines that compute
       them (:doc:`plan`, 1.0 GHz grade).
     - The hand-off SDC comparison of both grades, in which the port
       slacks from the hand-off SDC must match those from the project's
       constraints (``sdc_comparison.txt`` of ``build/handoff`` and
       ``build/handoff-2.0``). The 1.4 hand-off SDC, LEF and Liberty
       written again after the change and compared byte for byte with
       the list in ``runs/handoff-1.4.sha1`` by ``make handoff-1.4`` and
       ``make signoff-1.4``, which run at commit ``36be9a6``
       (``runs/speed-grade.rst``, 1.x rebuilt byte for byte).

   * - R32
     - medium
     - ``REFILL_INTERVAL`` = 20 ticks every 20 cycles. A write of 100 over
       the running count leaves it running, so a tick comes 20 cycles
       later instead of 100, since the count reloaded only when the new
       interval was no longer than what was left of it.
     - The register port gives the buckets a pulse in the core cycle after
       each write of ``REFILL_INTERVAL``, and the pulse reloads the count,
       also for a write of the same value.
     - Bench run refill_restart, also at the end of run buckets, checks
       every descriptor's cycle. ``make repair-cases`` runs it on a copy
       without the mend, which must fail.
   * - R33
     - high
     - ``rst_n`` low across exactly two rising edges in mid-traffic. The
       partitions enter reset two edges after the top, and the copy read
       and return pin registers, reset by the top's reset alone, take the
       partitions' last outputs after E3. A pointer is returned after the
       buffer manager has rebuilt its free list, and each bank's copy
       credit counts that copy read on top of 128, so a bank can be given
       129 copy cells.
     - Every top register that takes a partition output (copy and return
       pins, bank status, bank answers) stays in reset until the partitions
       are in reset, by the AND of the top's reset, its register to the
       partitions and a copy of the partitions' own reset register. The
       third term covers an internal reset of one cycle, as in capture
       mode.
     - Bench run reset_edges, also inside run resets: two and three edges
       in func, two and one in capture, with no traffic output from E3 and
       128 copy cells a bank. ``make repair-cases`` runs it without the
       mend, which must fail.
   * - R34
     - high
     - Four lane cells a cycle on pointers drawn at random from every cell
       of each bank, with no mirroring. Two waiting updates in any of the
       16 sub-banks raise ``enq_hold`` for the block, which then holds
       enqueues in a quarter of all cycles and carries 3.45 cells a cycle.
     - One mark of seven of the eight entries stops the sub-bank's reads
       and raises ``enq_hold``. Stopped reads leave the write port to the
       queue, and one update a cycle arrives at most, so the queue never
       holds more than eight.
     - The unstriped window of the seeded random runs (20,000 cycles at
       four cells a cycle, 4.000 required). ``make enqueue-case`` runs it
       without the mend, and run subbank without the read stop under the
       occupancy monitor, and both must fail. ``make enqueue-proof``
       proves the bound on the sub-bank.
   * - R35
     - medium
     - A flat worst slack of -80 ps setup in every mode passes every
       project script, since flat timing printed its worst slacks without
       judging them.
     - ``make flat-timing`` fails when a worst setup or hold slack of
       either level is below 0 ps, or missing, in any mode at SS or FF.
     - Bad inputs flat_negative and flat_missing in ``make cases``.

A bench run is one named run of the top-level testbench
``tb/sculpin_mce_tb.sv``. R7 to R9 are covered by timing, power grid and
floorplan checks instead, since the testbench cannot see them, and so are
R28, R30 and R31 by layout, power grid and constraint checks. The reference
count ordering behind R4, R11 and R12 is also model-checked, and you can rerun
the models with ``make model``. The same command checks variants of the
sub-bank model without forwarding, match blocking, the masked write-back or
the write-back's priority, and each of them must fail. Their failing
sequences are written out in ``model/cases`` as test cases for the bench.
