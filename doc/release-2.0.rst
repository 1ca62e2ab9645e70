Sculpin-MCE 2.0 release notes
=============================

Release 2.0 is the 1.0 GHz speed grade of the 1.4 design, for switches
whose core clock runs at 1.0 GHz. ``clk`` runs at 1000 ps in func, capture
and mbist, so four lane cells a cycle carry 4.0 G cells/s. ``reg_clk``,
``tck`` and scan shift keep their periods, and every other target of the
900 MHz grade holds as it stands (:doc:`plan`, 1.0 GHz grade). The 900 MHz
grade stays released as 1.4, and ``make signoff-1.4`` still rebuilds and
signs it off.

The block is a drop-in for 1.4. The top keeps 1.4's outline (329.4 x
131.76 um), ports, pin shapes and pin order, so the chip sees the same LEF,
and every port keeps 1.4's exact cycles (a copy read in cycle t+4 of its
slot, a return in t+7). The partition keeps its outline and pins as well.
It is a new die, laid out afresh from synthesis at 1000 ps, so its scan
chain map and test program differ from 1.4's, and the TAP's IDCODE carries
version 2 (0x2C0E_0001) so that the tester can tell the two apart. ``ID``
stays 0x5C0E_0002, because the register map is 1.4's (:doc:`interface`,
Release identity).

The release run built everything from a clean checkout of commit
``7aa3356`` with an empty ``build/`` and gave SIGNOFF PASS with
``--release`` for ``mce_bank_1ghz`` and ``sculpin_mce_1ghz``, with every
project script passing (``runs/release-2.0.rst``). ``signoff/pending`` is
empty.

What changed
------------

The RTL is the 1.4 RTL with one more patch pair, ``grade/rtl.patch`` and
``grade/tb.patch``, applied after the 1.2 and 1.4 patches to a copy in
``build/grade``. The RTL patch changes the IDCODE version field alone. No
register stage was added or moved, since the layout met 1000 ps without an
RTL change. The bench patch sets the expected IDCODE and the bench's clock,
locks the register launches of the limits run to a period longer than one
access, and starts ``trst_n`` high so that the power-up reset falls (see
Known weaknesses).

The core period is one constraints file per grade
(``constraints/grade_900.sdc`` at 1111 ps, ``constraints/grade_1000.sdc``
at 1000 ps), read ahead of each level's constraints by the flow, synthesis
and every sign-off mode. It sets the clock, the reset and crossing bounds
and the partition's boundary split: the partition keeps 276 ps, and the
top's side gets 689 ps at 1000 ps. The hand-off SDC is written with the
figures resolved.

The layout runs the 1.4 flow in ``build/layout/grade`` with these
settings of the grade's folders alone:

* synthesis at 1000 ps with SLVT cells available;
* both outlines fixed at 1.4's, and every signal pin placed where the
  routed 1.1 layout has it;
* the partition's scan exit latches and ``scan_out`` port buffers in SLVT,
  because the partition times ``scan_out`` only in shift while the top
  times it in every mode;
* the 1.3 spare clusters placed after routing by the same script and grid,
  with one cluster added at the top where the grid left cells beyond the
  20 um reach;
* a timing ECO that may take out hold buffers of failing setup paths where
  hold keeps its margin without them.

``runs/speed-grade.rst`` gives the gap read from 1.4 before the grade was
closed, and every run that decided something.

Figures
-------

The 2.0 figures come from the sign-off runs with ``--record`` and the
project's scripts on the working build of commit ``7aa3356``
(``runs/speed-grade.rst``, run 5). Every figure of both releases, with its
source, is in ``runs/compare-1.4-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2.0
     - 1.4
     - limit
   * - setup / hold, partition, sign-off, SS
     - +23.2 / +29.7 ps
     - +33.1 / +24.6 ps
     - 0 / 0 ps
   * - setup / hold, partition, sign-off, FF
     - +180.0 / +10.7 ps
     - +179.7 / +10.6 ps
     - 0 / 0 ps
   * - setup / hold, top, sign-off, SS
     - +33.4 / +31.7 ps
     - +38.9 / +30.9 ps
     - 0 / 0 ps
   * - setup / hold, top, sign-off, FF
     - +175.3 / +9.7 ps
     - +214.4 / +10.9 ps
     - 0 / 0 ps
   * - flat setup / hold, every mode, SS and FF
     - +16.7 / +10.7 ps
     - +21.1 / +10.6 ps
     - 0 / 0 ps
   * - synthesized cells, partition / top
     - 8,563 / 26,732
     - 8,631 / 26,914
     - top at most 54,000
   * - placed cells, partition / top
     - 10,002 / 34,563
     - 10,018 / 34,427
     -
   * - cell area, partition / top
     - 1,667.6 / 4,648.1 um2
     - 1,661.1 / 4,575.1 um2
     -
   * - partition utilization, routed
     - 57.5%
     - 57.4%
     -
   * - SLVT share of cells, partition / top / design
     - 2.39% / 18.79% / 9.99%
     - 0.69% / 12.89% / 6.33%
     - at most 28%
   * - hold-buffer share of area, design
     - 2.40%
     - 2.29%
     - under 8%
   * - power at the workload, top with partitions / partition
     - 179.3 / 37.2 mW
     - 165.4 / 34.3 mW
     -
   * - leakage, top / partition
     - 0.88 / 0.65 mW
     - 0.85 / 0.65 mW
     -
   * - static IR drop, top VDD / VSS
     - 1.96% / 1.66%
     - 1.80% / 1.53%
     - 2.0%
   * - static IR drop, partition VDD / VSS
     - 0.28% / 0.26%
     - 0.26% / 0.24%
     - 0.4%
   * - clock insertion at SS, top / partition
     - 279.9 / 159.6 ps
     - 288.2 / 162.6 ps
     -
   * - clock skew, top / partition
     - 68.6 / 15.7 ps
     - 102.4 / 13.6 ps
     -
   * - clock slew at TT, top / partition
     - 57.8 / 24.0 ps
     - 59.7 / 28.3 ps
     - 60 ps
   * - scan chains
     - 421 to 422 flops, 0.24% apart
     - 420 to 423 flops, 0.71% apart
     - within 2%
   * - spare reach, every kind and clock, top
     - 19.58 um, 52 clusters
     - 19.33 um, 51 clusters
     - 20 um

Antenna check
-------------

The sign-off command's ``antenna`` check reports "not applicable" for every
release since 1.0, because the kit has no antenna rules: neither the ASAP7
technology LEF nor the cell LEFs of the platform hold an ``ANTENNA``
statement, so ``check_antennas`` has no ratio to judge. The router's own
``check_antennas`` after detailed routing reports 0 violations for the
same reason. Antenna effects are therefore unchecked in this kit.

Known weaknesses
----------------

* The locked bench declares ``trst_n`` low, so the simulator sees no
  falling edge and the TAP's asynchronous clears wait for the first edge of
  ``tck``. At 1000 ps a power-up MBIST request left over in two of four
  power-up states then started MBIST as the core left reset. The grade's
  bench patch starts ``trst_n`` high; the 1.4 bench keeps the fault, which
  its timing hides (``runs/speed-grade.rst``, Power-up states at 1000 ps).
* The bench holds a copy read to its slot offer four cycles before and a
  return to exactly seven cycles only where the model judges the release
  free of contention, which is broader than the interface's definition.
  A copy one stage late shows only at the ends of a burst and in the
  latency run, and a late return passes the workload run. The two bad
  copies are caught by the latency run, which the cases run in the
  project's simulator, not the one that sign-off uses.
* The timing ECO's hold-buffer reclaim found no failing path in any run
  that reached the final database, so it has taken out no buffer in a
  committed run.
* The grid-only drop estimate (``ir_estimate``) loads the memories at
  their fixed estimates alone, so it was not a run at 1 GHz power with the
  grade's SLVT share. The grid was judged by the sign-off ``ir`` check at
  the 1 GHz workload instead, and the M7 straps were left as in 1.4.
* The router's parasitics (``final.spef``) read the 1.4 top 17.8 ps worse
  than the sign-off command's extraction, so the flow's and the flat
  figures are pessimistic against sign-off (``runs/speed-grade.rst``, Gap
  at 1000 ps).
* ``scripts/eco_patch.py`` (1.2) still reads the solver's counterexamples
  under names with the first letter cut off, as noted for 1.4.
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

The notes of each release are in ``doc/`` beside this file.
