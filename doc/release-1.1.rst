Sculpin-MCE 1.1 release notes
=============================

Release 1.1 shrinks the top's outline from 361.8 x 144.72 um (52,360 um2) to
329.4 x 131.76 um (43,402 um2), against a goal of at most 43,500 um2. The
RTL, the testbench, the reference model, the constraints' values and the
partition ``mce_bank`` with its layout are those of release 1.0.1; the
partition's routed DEF is byte for byte the one of 1.0. Built from a clean checkout of commit ``71d7572`` by ``make signoff
SIGNOFF_FLAGS=--release`` (``runs/release-1.1.rst``), both levels give
SIGNOFF PASS with nothing pending, and the project's own scripts and
bad-input cases pass in the same run.

Changes since 1.0.1
-------------------

* The top's height is derived from the band's east-end stack: the core
  margins, the partition, an 8 um corridor over bank 3's north pins, the
  upright descriptor macros and 14 rows above them, rounded up to 488 rows.
  The width follows from 2.5:1, which leaves 7 um channels and 3 um edge
  margins (:doc:`plan`, Outline). The band is 54 um deep where it was 67 um.
* The descriptor store's staging queue and read prefetch stand in a region
  between the two facing descriptor macros and in the rows above them,
  next to the macros' pins, with every gate whose loads all lie in the store.
  The gap between the macros is 26 um, where it was 20 um.
* The west edge's register, TAP and reset pins and the east edge's scan and
  test pins lie on the band's part of their edges, so that no pin is beside a
  partition. The east pins keep off the span of the descriptor macro against
  that edge.
* The floorplan check in CI covers the band stack, the store between the
  macros and pins clear of the partitions, and is run on the placed top as
  well as the partition. Two bad floorplans must fail it
  (``make floorplan-cases``).
* The scan stitch no longer ends a clock's run on a synchronizer's first
  stage, which one chain of the new top did, and the floorplan check fails
  such a chain.
* A second ECO round times the routed layout in scan shift and repairs hold
  there, where ``clk`` and ``reg_clk`` are one tester clock
  (``flow/eco_shift.tcl``).
* Flat timing takes its port budget references from an OpenROAD session on
  the level with its partition views at one corner, as the sign-off command
  does, and times the flat netlists in OpenSTA. The top's port slacks are
  compared group by group with the sign-off command's terms
  (``runs/flat-timing-signoff-terms.rst``). The top timed through the
  partition views runs in OpenROAD too.
* ``make handoff`` runs its SDC, port-slack and views sessions three at a
  time, four threads each.
* ``make checks`` measures the top's band utilization.

Figures
-------

Every figure below comes from the release run (``runs/release-1.1.rst``),
against the 1.0.1 release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1
     - 1.0.1
     - limit
   * - top die (um), area (um2)
     - 329.4 x 131.76, 43,402
     - 361.8 x 144.72, 52,360
     - 2.5:1, at most 43,500
   * - channels, edge margins (um)
     - 7.0, 3.0
     - 11.88, 11.88
     - at most 12
   * - band, its utilization
     - 327.2 x 54.0 um, 35.5%
     - 359.6 x 67.0 um, 26.1%
     - 
   * - sign-off setup / hold, top (ps)
     - +80.2 / +9.9
     - +65.2 / +5.3
     - 0 / 0
   * - sign-off setup / hold, partition (ps)
     - +33.1 / +10.6
     - +33.1 / +10.6
     - 0 / 0
   * - flat setup / hold, every mode, SS and FF (ps)
     - +29.4 / +10.6
     - +29.3 / +6.1
     - 0 / 0
   * - flat top port slacks against sign-off's terms
     - 1.20 ps at most
     - 
     - 3.0 ps
   * - static IR drop, top
     - 1.80% VDD, 1.53% VSS
     - 1.68% VDD, 1.46% VSS
     - 2.0%
   * - static IR drop, partition
     - 0.26%
     - 0.26%
     - 0.4%
   * - power at the workload, top (mW)
     - 165.1
     - 165.1
     - 
   * - placed cells, top / all
     - 33,398 / 72,638
     - 33,317 / 72,557
     - 
   * - SLVT share, hold-buffer share
     - 6.45%, 2.33%
     - 7.99%, 2.28%
     - 28%, 8%
   * - scan chains
     - 420 to 421 flops
     - 420 to 421 flops
     - within 2%
   * - hand-off SDC, largest port slack difference
     - 0.79 ps
     - 0.74 ps
     - 1.0 ps
   * - routing trial on the top's LEF
     - 636 pins, no failure
     - 636 pins, no failure
     - no failure


1.0.1 figures that no longer hold
---------------------------------

Every figure of the top's layout changed with its outline: the die, the
band, the slacks, the IR drop, the cell count, power, the flat timing and
the hand-off SDC and trial figures. The top's figures in
:doc:`release-1.0.1` and :doc:`release-1.0` describe the 1.0 layout, which
is no longer built from this commit. The partition's figures, the bench
figures, coverage and the mutant scores are unchanged by this release. The
1.0.1 flat timing figures (+29.3 / +6.1 ps) were made by the router's timer
with other port references; the flat figures here are the first made with
the sign-off command's.

Open items and limitations
--------------------------

``signoff/pending`` is empty. The limitations of :doc:`release-1.0.1` stand,
with these additions:

* The top's first global route ends with 11 gcell edges one to three tracks
  over capacity, and four after the repair in global routing, in the
  corridor under the west descriptor macro and over bank 1. Detailed routing
  closes them with no violation. Without the store's region there was no
  overflow; with it, every change tried moved the last edges rather than
  removing them (``runs/outline-recovery.rst``).
* The lane nets' total half perimeter grew by about 75%, because the lane
  logic spreads over a shallower band.
* The shift-mode hold ECO repairs the top at 5 ps of margin. The capture and
  mbist modes are not repaired by the flow and rest on the functional
  repair, as before.
* In ``make signoff`` flat timing comes before the hand-off and builds the
  committed constraints' port tables that its comparison needs, so those
  sessions and the flat sessions still run one after another. The release
  run took 100 minutes, against 88 for 1.0.1.
* Views against flat timing differs by up to 42.5 ps in six rows, each at SS
  where the flat worst path lies inside a partition, which the views do not
  show. It stays a note in ``build/handoff/checks.txt``.
* Flat timing's port comparison takes the project's own OpenROAD session on
  the committed constraints as sign-off's terms, because the sign-off
  command records no worst slack for each input port.

Not run
-------

No ATPG or fault-coverage figure, no dynamic IR drop or electromigration
analysis, no crosstalk analysis, and power at TT only, as before. The
hand-off SDC files were read by OpenROAD's timer alone and compared at SS and
FF, not at TT. The flow's own ``make lvs`` fails as installed, so LVS is the
sign-off command's. No silicon exists.
