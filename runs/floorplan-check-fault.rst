Floorplan check on a turned macro
=================================

The floorplan check (``flow/check_floorplan.tcl``) was run on a copy of the
placed partition's DEF in which one sub-bank register file had been turned from
FN to N, so that its pins faced the west edge of the core instead of the logic
between its pair. You can repeat it by turning the file in a copy,

.. code-block:: sh

   sed '/g_sub\\\[0\\\]\.u_subbank\.u_counters\.u_macro fakeregfile/s/ FN ;/ N ;/' \
     build/layout/mce_bank/6_place.def > build/layout/bad/mce_bank_turned.def

and running the check on it as the rule for ``build/layout/mce_bank/check.log``
in ``flow/layout.mk`` does, with ``CHECK_INPUT`` set to the copy.

Result
------

The run was made on the placed 7,871-cell partition. The check passed on the
DEF as placed and failed on the copy, with only the orientation rule failing
and a non-zero exit:

.. code-block:: text

   check macro_pins_face_logic  FAIL  cells centred -7.6 um to the pin side at least (g_sub\[0\].u_subbank.u_counters.u_macro) g_sub\[0\].u_subbank.u_counters.u_macro (R0) has pins west, away from its logic
   check keep_out               pass  0 cells inside
   check scan_segments          pass  lengths 246 246 246 246 246 246 246 246
   Error: check_floorplan.tcl, 454 check: 1 checks failed

.. list-table::
   :header-rows: 1

   * - input
     - orientation of ``g_sub[0]``
     - least margin to the pin side
     - verdict
   * - ``6_place.def``
     - FN
     - 6.9 um (at ``g_sub[3]``)
     - all passed, exit 0
   * - ``mce_bank_turned.def``
     - N
     - -7.6 um
     - 1 check failed, exit 1

Reading the DEF also showed two faults of the check itself, both mended before
this run. A DEF has no core area, so the core is now taken as the rows and
macros together, which gives the same 55.2% as the database. The clock net
had pulled every macro's logic centre toward the middle of the partition, so
supply, clock and other nets of over 64 pins are now left out of that rule.
