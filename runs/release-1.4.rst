Release 1.4
===========

The release run rebuilt everything from a clean checkout of commit
``1e83dec`` with an empty ``build/`` and the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

with no step by hand, from 15:56 to 18:29 (2 h 33 min, beside a CI run and a sign-off run of the 1.3 configurations on the working build). It synthesized both levels and
the 1.2 and 1.4 patched copies, laid out the partition and the 1.1 top,
derived the 1.2 patch and laid out the ECO top, placed the spares into both
levels, derived and proved the 1.4 metal patch and laid it into a copy of
the routed 1.3 top. It then ran flat timing, ``make handoff``, the netlist
simulations, the skid monitor, every target check, every bad-input case,
the re-derived patches of 1.2 and 1.4, the reset simulation on the 1.3
netlist and the 1.3 against 1.4 timing sessions.

It then ran the sign-off command on both 1.4 configurations with
``--release``:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Every routed DEF equals the working build's byte for byte:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0 to 1.2
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1
   a042ad77723379b91067a1d0564218955c0b5a87  sculpin_mce_eco1 final.def, 1.2
   23cc181509de4fb1e32504920c764365b5ca8f2e  mce_bank_eco2 final.def, 1.3
   d0b86671bb099331e22b5127990744cd05baa285  sculpin_mce_eco2 final.def, 1.3
   827e16abc4f35d007942ae04a801bb9b9c58cbd0  sculpin_mce_eco3 final.def, 1.4

The netlist simulations passed on the 1.4 netlist, and the reset
simulation on both the 1.4 and the 1.3 netlists, each with the identity of
its own RTL:

.. code-block:: text

   scan: PASS, 32 chains of 420 to 423 flops
   mbist: PASS, done with status 0000001 within 4101 clk cycles of the request
   reset: expecting ID 5c0e0002 and IDCODE 1c0e0001, the constants in build/eco3/src
   reset: ID reads 5c0e0002, reg_err 0
   reset: IDCODE reads 1c0e0001
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   reset: expecting ID 5c0e0001 and IDCODE 0c0e0001, the constants in build/eco1/src
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked

Both re-derived patches came out empty: the 1.2 patch on the 1.3 top
(1210 registers proved in scope) and the 1.4 patch on the 1.4 top (1310):

.. code-block:: text

   eco patch: 0 registers changed, 0 added, 4218 unchanged (1310 of them proved in scope)
   eco patch: 0 gates and 0 registers added, 0 gates removed, 0 D pins reconnected

The hand-off checks all passed on the 1.4 top: flat timing against the
sign-off command's terms 1.20 ps at most over 54 group figures, the SDC
comparison 0.00 ps over 70, the routing trial on the top's LEF 636 pins
with 0 opens, shorts and router violations, the TAP table with IDCODE
0x1C0E_0001 against the interface specification, and the top's LEF pins
equal to 1.3's in name, direction, use, shape and signal order. Every
bad-input case was rejected for its own fault, including the three new
ones: a select with one term dropped, a used spare with an input left open
and a register file whose ``ID`` constant is renamed.

Every figure of the record was met again (record 19 of 19 and 20 of 20):
setup and hold +33.1 / +10.6 ps in the partition and +38.9 / +10.9 ps at
the top, 0 cells added, removed, resized or moved and 23 nets rerouted at
the top, power 165.4 mW. Equivalence proved the routed 1.4 netlist equal
to the 1.4 RTL's netlist.

The figures of both configurations were recorded before, in runs of their
own with ``--record`` on the working build (``runs/metal-eco.rst``, run B,
and ``runs/signoff.csv``). On the same working build, ``make signoff-1.3``
gave SIGNOFF PASS for ``mce_bank_eco2`` (30 passed) and
``sculpin_mce_eco2`` (31 passed, record 20 of 20), so the 1.3
configurations stay runnable.

CI on a clean clone of ``1e83dec`` with an empty HOME and ``CI=true``
passed in 16 minutes (15:56 to 16:12), beside the release run.
