Release 2.0
===========

The release run built everything from a clean checkout of commit
``7aa3356`` with an empty ``build/`` and the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

with no step by hand, from 23:04 to 00:29 (1 h 25 min, beside a clean-clone
run of ``make signoff-1.4`` on commit ``727da74``). It synthesized the 1.1
levels and the grade's copy at 1000 ps, laid out the 1.1 partition and top,
from whose routed DEFs the grade takes its pins and which its ``[frozen]``
checks start from, laid out both 2.0 levels, and ran flat timing, ``make
handoff``, the netlist simulations, the skid monitor on the grade's copy,
every target check and every bad-input case of the 2.0 levels, the grade's
cycle cases among them. It then ran the sign-off command on both 2.0
configurations with ``--release``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 64 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs of the run equal the working build's byte for byte, both
1.1 DEFs the recorded ones:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0 to 1.2
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1
   2375c66786cb9f466c5ac5cb614f251a2e237aa7  mce_bank_1ghz final.def, 2.0
   b4b1db09a7c9f4181f98d8ed7a8f519a81975dd7  sculpin_mce_1ghz final.def, 2.0

The project's scripts in the run:

.. code-block:: text

   lef: pass  205 pins equal in name, direction, use and shapes, and in signal order
   lef: pass  638 pins equal in name, direction, use and shapes, and in signal order
   flat: pass  54 group figures, largest difference 1.01 ps (tolerance 3.0), 0 failures
   sdc: pass  70 group figures, largest difference 0.00 ps (tolerance 1.0), 0 failures
   tap: 4 instructions, 20 comparisons with doc/interface.rst passed
   handoff: every check passed
   scan: PASS, 32 chains of 421 to 422 flops
   mbist: PASS, done with status 0000001 within 4101 clk cycles of the request
   reset: IDCODE reads 2c0e0001
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   sim: skid subbank: peaks 12 12 12 12 12, pass
   check reach sdfh           pass  19.58 um from the farthest cell (at most 20.0 um)
   check slvt design          pass  9.99% of 74571 cells (at most 28%)
   check hold design          pass  2.40% of 11318.64 um2 (under 8%)
   check band sculpin_mce     pass  36.6% of the band used

Every bad-input case was rejected for its own fault, including the two
copies with one register stage more, each failed by the latency run with
its cycle message.

The run compared the top's LEF with 1.1's. Its comparison with 1.4's LEF
needs the 1.4 layouts, which a 2.0 build does not make; it was run on the
working build (``runs/speed-grade.rst``, run 5) and passed with 638 pins
equal. The 1.x rebuild is in ``runs/speed-grade.rst``, 1.x rebuilt byte for
byte.
