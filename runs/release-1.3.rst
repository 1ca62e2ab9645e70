Release 1.3
===========

The release run rebuilt everything from a clean checkout of commit
``758ed38`` with an empty ``build/`` and the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

with no step by hand, from 11:35 to 13:13. It synthesized both levels and the
patched copy, laid out the partition and the 1.1 top, derived the ECO patch
and laid out the ECO top, placed the spares into both levels, and ran flat
timing, ``make handoff``, the netlist simulations, the skid monitor, every
target check, every bad-input case and the re-derived patch on the 1.3
levels.

It then ran the sign-off command on both 1.3 configurations with
``--release``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 97 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mce_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sculpin_mce_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every routed DEF equals the working build's byte for byte:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0 to 1.2
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1
   a042ad77723379b91067a1d0564218955c0b5a87  sculpin_mce_eco1 final.def, 1.2
   23cc181509de4fb1e32504920c764365b5ca8f2e  mce_bank_eco2 final.def, 1.3
   d0b86671bb099331e22b5127990744cd05baa285  sculpin_mce_eco2 final.def, 1.3

The 1.2 patch derived again on the 1.3 top came out empty, with the spares
left out of the matching (design review R24):

.. code-block:: text

   eco patch: 670 spare cells of the old netlist and 0 of the new left out of the register matching
   eco patch: 0 registers changed, 0 added, 4218 unchanged (1210 of them proved in scope)
   eco patch: 0 gates and 0 registers added, 0 gates removed, 0 D pins reconnected

The hand-off checks all passed: the SDC comparison's largest difference
is 0.00 ps over 70 group figures, and the routing trial reached all 636
pins of the top's LEF with no open, short or router violation. The views
against flat timing differ by more than 4.5 ps in 3 of 16 slacks (8.32 ps
at most), a note as in earlier releases.

An earlier run of the same command, from a clean checkout of ``1c19c27``
(the code of ``758ed38``, which adds documents only), started at 10:55 and
was stopped at 11:34 in the hand-off, when a command that ended other
timing sessions on the machine also ended one of its own. It counts for
nothing, and the run above started again from an empty ``build/``.

Every figure of the record was met again (record 19 of 19 and 20 of 20):
setup and hold +33.1 / +10.6 ps in the partition and +41.0 / +10.8 ps at
the top, cells added 208 and 686, nets rerouted 38 and 183, power 165.4 mW
at the top. The run took 1 h 38 min on an otherwise idle machine.

The figures of both 1.3 configurations were recorded before, in runs of
their own with ``--record`` on the working build (``runs/spare-cells.rst``,
run H, and ``runs/signoff.csv``).
