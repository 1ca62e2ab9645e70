Sculpin-MCE 2.0.1 release notes
===============================

Release 2.0.1 is release 2.0 with four repairs, laid out afresh from
synthesis at 1000 ps with the same flow on the same outlines and pins. It is
a drop-in for 2.0 and for 1.4: the top keeps 329.4 x 131.76 um, every port,
pin shape and pin order of 1.1, and every port cycle of 1.4. ``ID`` stays
0x5C0E_0002 and the TAP's IDCODE stays 0x2C0E_0001, so a tester cannot tell
a 2.0 die from a 2.0.1 die. Build only one of them. The scan chain map and
test program are new, since the layout is.

The release run built everything from a clean checkout of commit
``503e9ce`` with an empty ``build/`` and gave SIGNOFF PASS with
``--release`` for ``mce_bank_1ghz`` (30 checks passed) and
``sculpin_mce_1ghz`` (31, ``levels`` and ``record`` included), with every
project script and bad-input case passing in the same run
(``runs/repairs-2.0.rst``, Release run). One
target is missed on one seed of random traffic (see Known weaknesses), and
``signoff/pending`` lists it.

Repairs
-------

Each repair is a patch that ``make`` applies to the copy of the RTL and
bench in ``build/grade``, after the patches of 1.2, 1.4 and 2.0.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - patch
     - behaviour now
     - bench run
   * - ``grade/refill.patch``
     - every write of ``REFILL_INTERVAL`` restarts the refill count, also
       a write of the value it holds (:doc:`interface`, Refill)
     - refill_restart, also at the end of buckets
   * - ``grade/reset.patch``
     - the top's copy read and return pin registers, bank status registers
       and bank answer registers stay in reset until the partitions are,
       so nothing leaves ``copy_*``, ``ret_*`` or ``desc_*`` from E3 of a
       core reset of two edges (:doc:`integration`, Ports after each reset)
     - reset_edges, also inside resets
   * - ``grade/reset_bypass.patch``
     - the test-mode bypass of each reset synchronizer is an inverter and
       an AO22 of the kit, as each clock gate is an ICG of the kit, so that
       synthesis keeps the pin off the core in func mode
     - sign-off ``crossings``
   * - ``grade/enqueue.patch``
     - a sub-bank stops its reads and raises ``enq_hold`` at seven waiting
       enqueue updates of eight, not at two (:doc:`plan`, enqueue queue)
     - the unstriped window of the two seeded random runs

Four lane cells a cycle now hold on pointers drawn at random from every
cell of each bank, not only on striped pointers: the unstriped window
carries 4.000 lane cells a cycle over 20,000 cycles in the bench's seeds 1
and 2 (and in seeds 1 to 4 outside the bench list). ``make enqueue-proof``
proves that the queue never holds more than its eight entries.

``make flat-timing``, and with it ``make signoff``, now fails when the flat
worst setup or hold slack of either level is below 0 ps, or missing, in any
mode at SS or FF (``scripts/flat_verdict.py``).

The layout adds two settings of the 2.0 top's folder. A scan segment that
also holds reg_clk flops enters through the clk flop nearest its input,
because every top scan input lies at the east edge and a reg_clk flop there
would get one core period from the pin. The timing ECO repairs once more on
its own extracted wires when setup is still short after its first round.
Neither changes the 1.1 levels or the 2.0.1 partition.

The bench, ``make repair-cases`` and ``make enqueue-case`` show each repair:
every repair's run fails on a copy without its patch and passes on the
release (``runs/repairs-2.0.rst``, ``runs/enqueue-mark.rst``).

Figures
-------

The 2.0.1 figures come from the sign-off runs with ``--record`` and the
project's scripts on the working build of commit ``d0acd65``, and the
release run gave the same slacks, power and drops; the 2.0 figures come from
:doc:`release-2.0`.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2.0.1
     - 2.0
     - limit
   * - setup / hold, partition, sign-off, SS
     - +34.9 / +27.5 ps
     - +23.2 / +29.7 ps
     - 0 / 0 ps
   * - setup / hold, partition, sign-off, FF
     - +177.0 / +9.9 ps
     - +180.0 / +10.7 ps
     - 0 / 0 ps
   * - setup / hold, top, sign-off, SS
     - +38.1 / +30.6 ps
     - +33.4 / +31.7 ps
     - 0 / 0 ps
   * - setup / hold, top, sign-off, FF
     - +182.6 / +7.0 ps
     - +175.3 / +9.7 ps
     - 0 / 0 ps
   * - flat setup / hold, every mode, SS and FF
     - +22.7 / +8.0 ps
     - +16.7 / +10.7 ps
     - 0 / 0 ps
   * - lane cells a cycle, striped / unstriped (bench seeds 1 and 2)
     - 4.000 / 4.000
     - 4.000 / 3.450 and 3.473 (RTL)
     - 4
   * - synthesized cells, partition / top
     - 8,628 / 26,660
     - 8,563 / 26,732
     - top at most 54,000
   * - placed cells, partition / top
     - 10,029 / 34,807
     - 10,002 / 34,563
     -
   * - cell area, partition / top
     - 1,665.8 / 4,657.7 um2
     - 1,667.6 / 4,648.1 um2
     -
   * - partition utilization, floorplan / routed
     - 55.5% / 57.4%
     - 55.5% / 57.5%
     - 54% +-2 at floorplan
   * - SLVT share of cells, partition / top / design
     - 2.58% / 19.47% / 10.43%
     - 2.39% / 18.79% / 9.99%
     - at most 28%
   * - hold-buffer share of area, design
     - 2.47%
     - 2.40%
     - under 8%
   * - power at the workload, top with partitions / partition
     - 179.3 / 37.2 mW
     - 179.3 / 37.2 mW
     -
   * - leakage, top / partition
     - 0.88 / 0.65 mW
     - 0.88 / 0.65 mW
     -
   * - static IR drop, top VDD / VSS
     - 1.96% / 1.67%
     - 1.96% / 1.66%
     - 2.0%
   * - static IR drop, partition VDD / VSS
     - 0.28% / 0.26%
     - 0.28% / 0.26%
     - 0.4%
   * - clock insertion at SS, top / partition
     - 291.5 / 165.5 ps
     - 279.9 / 159.6 ps
     -
   * - clock skew, top / partition
     - 75.5 / 13.8 ps
     - 68.6 / 15.7 ps
     -
   * - clock slew, top / partition
     - 55.7 / 27.0 ps
     - 57.8 / 24.0 ps
     - 60 ps
   * - scan chains
     - 418 to 424 flops, 1.44% apart
     - 421 to 422 flops, 0.24% apart
     - within 2%
   * - spare reach, every kind and clock, top
     - 19.71 um, 52 clusters
     - 19.58 um, 52 clusters
     - 20 um
   * - mutants caught, all / control logic, top
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 85% / 70%
   * - coverage, lines / branches, top
     - 98.9% / 94.8%
     - 98.9% / 94.6%
     - 90% / 90%

Known weaknesses
----------------

* Four lane cells a cycle is missed on one seed of random pointers. Over
  seeds 1 to 40 of the unstriped window, run on the enqueue repair alone,
  seed 16 carried 3.999 lane cells a cycle, and it does so on the release
  too: ``enq_hold`` rises in 6 cycles, and at exactly four cells a cycle
  the 16 enqueue updates then held back at the traffic manager are never
  made up. The bench list runs seeds 1 and 2, which carry 4.000, so
  sign-off does not see the miss. ``signoff/pending`` lists it.
* The two partition mutants of the register file's write enable, the
  inverted clock of one conflict queue entry and the March element of the
  copy queue still survive, as do the top's two known survivors; their
  reasons are in ``runs/mutants.rst``.
* The sub-bank model of ``make model`` keeps a two-entry enqueue queue with
  a mark of two, so it checks the ordering rules and not the mark of seven,
  which ``make enqueue-proof`` covers. The models were not run for 2.0.1.
* The reset bypass cells are RVT as written; the crossing check, the
  netlist simulations and timing cover them, and nothing else was run on
  them.
* The weaknesses of 2.0 that remain: the locked bench's ``trst_n`` start,
  the bench's broad contention-free judgement of returns, the untested
  hold-buffer reclaim of the timing ECO, the grid-only drop estimate, and
  the router's pessimistic parasitics (:doc:`release-2.0`, Known
  weaknesses).
* Not run: ATPG, dynamic IR drop, crosstalk, flat timing at TT, and a
  change through a spare flop.

Release history
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - release
     - change
     - signed off from
     - record
   * - 1.0
     - first release
     -
     - ``runs/release-1.0.rst``
   * - 1.0.1
     - signed off against the outline goal of its time, a top of at most
       53,200 um2; its lock check now fails, since the locked limits hold
       43,500 um2
     - ``dfc7f4f``
     - ``runs/release-1.0.1.rst``
   * - 1.1
     - top outline shrunk to 43,402 um2
     - ``71d7572``
     - ``runs/release-1.1.rst``
   * - 1.2
     - ``DROPS_CREDIT`` at 0x0008 by a functional ECO on the routed 1.1 top
     - ``7ccfab9``
     - ``runs/release-1.2.rst``
   * - 1.3
     - spare cells at both levels
     - ``758ed38``
     - ``runs/release-1.3.rst``
   * - 1.4
     - ``ID`` and IDCODE by a metal-only ECO through the spares
     - ``1e83dec``
     - ``runs/release-1.4.rst``
   * - 2.0
     - the 1.0 GHz grade of 1.4, laid out afresh on 1.4's outline and pins,
       IDCODE 0x2C0E_0001
     - ``7aa3356``
     - ``runs/release-2.0.rst``
   * - 2.0.1
     - refill restart, two-edge core reset, enqueue mark and flat timing
       verdict, laid out afresh
     - ``503e9ce``
     - ``runs/repairs-2.0.rst``

The notes of each release are in ``doc/`` beside this file. The flows of
1.2 to 1.4 and the 2.0 layout before the repairs run at commit
``36be9a6``.
