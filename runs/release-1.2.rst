Release 1.2
===========

Release in one run
------------------

The release of 1.2 was run again in one piece. A clean checkout of commit
``7ccfab9`` with an empty ``build/`` and the locked limits beside it ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

from 07:47 to 11:02, with no step by hand and nothing else in the checkout.
It synthesized both levels and the patched copy, laid out the partition and
the 1.1 top (final DEFs at 07:48 and 07:51), derived the ECO patch and laid
out the ECO top (08:02), and ran flat timing, ``make handoff``, the netlist
simulations, the skid monitor, every target check and every bad-input case
on the ECO top, all passing (09:02). It built ``build/eco1/design.json``
itself, which the first release run below lacked. The sign-off command then
ran on the three configurations with ``--release``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs equal those below byte for byte (``efb9f3c3...``,
``2618f2cb...``, ``a042ad77...``), the patch script again found 80 changed
and 42 added registers and wrote the same patch, and every sign-off figure
in the table below was met again: setup and hold +33.1 / +10.6 ps
(partition), +80.2 / +9.9 ps (1.1 top) and +41.4 / +10.5 ps (ECO top),
power 34.3, 165.1 and 165.1 mW. The run took 3 h 15 min because other work
shared the machine; the three sign-off runs took 27, 47 and 46 minutes.

First release run
-----------------

The release run rebuilt everything from a clean checkout of commit
``e2a04b7`` into an empty ``build/``, with the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release --record"

on eight layout threads. It synthesized both levels and the patched copy,
laid out the partition and the 1.1 top to GDS, derived the ECO patch and
laid it into a copy of the routed 1.1 top, wrote the views, and ran flat
timing in the sign-off command's terms, ``make handoff``, the netlist
simulations, the skid monitor, the target checks and every bad-input case
on the ECO top, all of which passed. It started at 04:16 and reached the
sign-off command at 05:24, 68 minutes, where the command refused the flags:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were then recorded in runs of their own on the working build,
whose routed DEFs are byte for byte those of the release build (below):
``--record --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc``
on the ECO top, and ``--record --only slack,exceptions,constrained,sdc`` on
the 1.1 top, whose row still held 1.0.1's slacks. The partition's figures
were unchanged. The checkout was then brought to commit ``f362674``; the two
commits since ``e2a04b7`` remove a repeated line from the CI recipe and add
``runs/signoff.csv``, run records and review rows, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

ran again in the same checkout and build. Make found every layout, view, flat
table, hand-off file, simulation and check up to date and rebuilt nothing,
and ran the sign-off command with ``--release`` on the partition and the
1.1 top, from 05:43 to 06:21, both SIGNOFF PASS. Its run on the ECO top
failed at once on every check that reads the design:

.. code-block:: text

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/eco1/design.json

``make signoff`` built the patched copy and its netlist but not the copy's
design file, which only ``make eco-copy`` wrote (the working build had it
from that target). ``make build/eco1/design.json`` wrote it in the same
checkout, and the recipe's third command,
``signoff run signoff/sculpin_mce_eco1.toml --release``, ran by hand from
06:23 to 06:55. Commit ``efa3cd3`` adds the file to what ``make signoff``
builds.

Both 1.1 databases were rebuilt byte for byte, and the ECO top equals the
working build's on which ``runs/functional-eco.rst`` was written:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0 to 1.2
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1
   a042ad77723379b91067a1d0564218955c0b5a87  sculpin_mce_eco1 final.def, 1.2

The patch script gave the same patch as on the working build:

.. code-block:: text

   eco patch: 80 registers changed, 42 added, 4096 unchanged (1165 of them proved in scope)
   eco patch: 3573 nets in the cones, 1698 proofs, 422 nets reused, 0 undecided
   eco patch: 32 of 32 registers with large cones keep their old D behind a select
   eco patch: 366 gates and 42 registers added, 80 gates removed, 80 D pins reconnected

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1563 s
   SIGNOFF PASS sculpin_mce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       6 of 6 items passed, 306 s
           note: placement: frozen.except allows 80 changes
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  rtl          6 of 6 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce_eco1: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``mce_bank``
     - ``sculpin_mce`` (1.1)
     - ``sculpin_mce_eco1`` (1.2)
   * - setup / hold slack (ps)
     - +33.1 / +10.6
     - +80.2 / +9.9
     - +41.4 / +10.5
   * - static IR drop, VDD / VSS
     - 0.26% / 0.24%
     - 1.80% / 1.53%
     - 1.80% / 1.53%
   * - power at the workload (mW)
     - 34.3
     - 165.1
     - 165.1
   * - ``clk`` insertion delay (ps)
     - 
     - 299
     - 299
   * - coverage, lines / branches
     - 100% / 100%
     - 98.1% / 94.0%
     - 98.9% / 94.6% (patched copy)
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20 (patched copy)
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 423, 80, 0, 0; 1,047
   * - bench: lane cells, slot fill, release, fill; cycles
     - 4, 100%, 7, 4; 7,997
     - 4, 100%, 7, 4; 7,997
     - 4, 100%, 7, 4; 8,062

The control survivor on the patched copy that 1.1 did not count is
``mce_regs.v:435`` (``access_session`` stuck at 1 in the ``session_addr``
load), which ``runs/mutants.rst`` argues is equivalent.

Project checks on the ECO top
-----------------------------

Lines from the first invocation (``build/handoff/checks.txt`` and the
make log):

.. code-block:: text

   pass  scan stitch order            32 of 32 chains in the order of build/layout/sculpin_mce_eco1/scan_chains.txt
   pass  SDC without the helper       70 group figures, largest difference 0.00 ps (tolerance 1.0), 0 failures
   pass  LEF routing trial            636 pins: 0 opens, 0 shorts, 0 DRC, 0 without access
   note  views against flat timing    16 slacks compared, 3 differ by more than 4.5 ps (largest 8.53 ps)
   flat: pass  54 group figures, largest difference 1.20 ps (tolerance 3.0), 0 failures
   scan: PASS, 32 chains of 420 to 423 flops
   mbist: PASS, done with status 0000001 within 4101 clk cycles of the request
   mbist: PASS, done with status 0080003 within 4101 clk cycles of the request
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   check chain lengths        pass  32 chains of 420 to 423 flops, 0.71% apart (at most 2%)
   check slvt design          pass  6.46% of 72981 cells (at most 28%)
   check hold design          pass  2.32% of 11065.93 um2 (under 8%)
   check band sculpin_mce     pass  35.8% of the band used
   FIGURE skid_peak_entries 12

Flat timing of the ECO top read +24.18 ps of setup at SS (the new counter,
``u_regs.drops_credit_count[16]``) and +10.56 ps of hold at FF (inside the
partitions). Every bad-input case failed as it must: the three target-check
cases, both floorplan cases, both flat cases, both SDC cases, the buried pin
of the LEF trial and the skid case. The views-against-flat note, three rows
above 4.5 ps, stays a note as in 1.1.

Record
------

The record runs wrote the ECO top's main figures to ``runs/signoff.csv``
for the first time, and the 1.1 top's slack and exception figures in place
of 1.0.1's (setup 0.065213 and hold 0.005262 ns before). The release's own
record check then compared every figure with that file.
