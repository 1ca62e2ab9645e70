Release 1.1
===========

The release run rebuilt both levels from a clean checkout of commit
``71d7572`` into an empty ``build/``, with the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

on eight layout threads. It synthesized both levels, laid them out to GDS
with the 1.1 top outline, wrote the partition views, ran flat timing in the
sign-off command's terms, ``make handoff``, the netlist simulations, the skid
monitor, the target checks and every bad-input case, and then the sign-off
command with ``--release`` on the partition and on the top. It started at
22:08 and ended at 23:49, 100 minutes. Flat timing comes first in
``make signoff`` and its comparison needs the port tables of the committed
constraints, so those 16 sessions and the 16 flat sessions of the top ran one
after another; only the hand-off's SDC, hand-off port-slack and views
sessions ran three at a time.

The partition's routed DEF is byte for byte that of 1.0 and 1.0.1, and the
top's is that of the working build whose runs ``runs/outline-recovery.rst``
describes:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0, 1.0.1 and 1.1
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1

Sign-off
--------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        84 of 84 items passed, 228 s
   PASS  crossings    13 of 13 items passed, 287 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mce_bank``
     - ``sculpin_mce``
   * - setup / hold slack (ps)
     - +33.1 / +10.6
     - +80.2 / +9.9
   * - static IR drop
     - 0.26%
     - 1.80% VDD, 1.53% VSS
   * - die (um2)
     - 5,715.4
     - 43,401.7
   * - power at the workload (mW)
     - 34.3
     - 165.1
   * - coverage, lines / branches
     - 100% / 100%
     - 98.1% / 94.0%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
   * - clock latency (ps)
     - 
     - 299

Project scripts
---------------

.. code-block:: text

   flat: pass  54 group figures, largest difference 1.20 ps (tolerance 3.0), 0 failures
   note  views against flat timing    16 slacks compared, 6 differ by more than 4.5 ps (largest 42.48 ps)
   pass  SDC without the helper       70 group figures, largest difference 0.79 ps (tolerance 1.0), 0 failures
   pass  LEF routing trial            636 pins: 0 opens, 0 shorts, 0 DRC, 0 without access
   check chain lengths        pass  32 chains of 420 to 421 flops, 0.24% apart (at most 2%)
   check slvt design          pass  6.45% of 72638 cells (at most 28%)
   check hold design          pass  2.33% of 11022.16 um2 (under 8%)
   check band sculpin_mce     pass  35.5% of the band used
   scan: PASS, 32 chains of 420 to 421 flops
   mbist: PASS, done with status 0080003 within 4101 clk cycles of the request
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   FIGURE skid_peak_entries 12

Flat timing's worst slacks lie inside the partitions: setup +29.36 ps in
``u_bank2/u_regs`` (func, capture and mbist at SS) and hold +10.56 ps (FF).
The six rows of the views-against-flat note are the SS rows of func, capture
and mbist, where the flat worst path lies inside a partition, which the
partition's timing view does not show; the views' own worst paths are at the
top (+71.84 ps setup from ``desc_ready``, +33.33 ps hold). Every FF row and
every shift row agrees within 1.2 ps.

Each bad input was rejected in the same run: the floorplan check on the
descriptor macro lowered into the partition row (``band_stack``) and on
``rst_n`` moved beside bank 0 (``pins_clear_of_partitions``), the chain,
SLVT and hold-buffer checks on their bad partitions, the SDC comparison on a
sourced script and a cut budget, the flat comparison on a cut slack and an
unparsed one, the routing trial on a buried pin, and the skid monitor on an
11-entry skid.

Not run
-------

The TT corner was not timed flat or compared in the hand-off. No ATPG, no
dynamic IR drop, no crosstalk analysis.
