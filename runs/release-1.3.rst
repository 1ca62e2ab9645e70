Release 1.3
===========

The release run rebuilt everything from a clean checkout of commit
``758ed38`` with an empty ``build/`` and the locked limits beside the
checkout, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

with no step by hand, from 11:35. It synthesized both levels and the
patched copy, laid out the partition and the 1.1 top, derived the ECO patch
and laid out the ECO top, placed the spares into both levels, and ran flat
timing, ``make handoff``, the netlist simulations, the skid monitor, every
target check, every bad-input case and the re-derived patch on the 1.3
levels.

The run had not reached the end of its sign-off step when this record was
written.

Every routed DEF equals the working build's byte for byte:

.. code-block:: text

   efb9f3c3848a0ed4a52ddf52c86cda7256453e95  mce_bank final.def, 1.0 to 1.2
   2618f2cbb84881a0d160808e64016c10b12811b7  sculpin_mce final.def, 1.1
   a042ad77723379b91067a1d0564218955c0b5a87  sculpin_mce_eco1 final.def, 1.2
   23cc181509de4fb1e32504920c764365b5ca8f2e  mce_bank_eco2 final.def, 1.3
   d0b86671bb099331e22b5127990744cd05baa285  sculpin_mce_eco2 final.def, 1.3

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

The figures of both 1.3 configurations were recorded before, in runs of
their own with ``--record`` on the working build (``runs/spare-cells.rst``,
run H, and ``runs/signoff.csv``).
