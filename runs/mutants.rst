Mutants
=======

The first run of the mutant check on the ten-run bench caught 24 of the 30
mutants drawn over all modules (85% needed) and 15 of the 20 in control
logic. Five of the six survivors in the first draw sat in banks, sub-banks
or buckets that the stress runs never loaded: the sub-bank run pressed only
bank 2, and no run read the bucket levels back.

The bench was extended without weakening any check. The sub-bank run now
rotates deep conflicts over all 16 sub-banks with all four banks pressed at
once, and frees pointers together in every bank. A new run ``buckets``
programs all 64 buckets, drives one to four debits of one bucket in a cycle
and a refill interval of 16400, and every run reads all 64 ``LEVEL``
registers back against the reference model.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - lines
     - branches
   * - ten runs
     - 24 of 30
     - 15 of 20
     - 100% (237 of 237, partition run)
     - 100% (119 of 119, partition run)
   * - eleven runs
     - 29 of 30
     - 18 of 20
     - 98.1% (884 of 901)
     - 94.0% (437 of 465)

The figures of the second row come from ``signoff run
signoff/sculpin_mce.toml --only bench,mutants,coverage`` on the bench of
commit ``491a969``.

Survivors
---------

Three survivors remain. Each was run alone and reasoned about; none can be
seen at the pins, so no test can catch it.

* The reset value of bank 2's ``lane_hold`` register. The bank's hold
  reaches the pin only through the top's hold register, which is high while
  the top is not ready, through the whole reset and the 128-cycle clear. The
  register's other use, declining slots, acts only while the slot and copy
  registers are themselves in reset, and from the first clock after reset
  it loads the clear flag, which is 1 in both versions.
* The decision-stage term of ``core_idle``. A cell in the decision stage was
  at the pin register a cycle earlier and is in the request register a cycle
  later, so without the term ``core_idle`` can be high for at most one cycle
  at a time while cells flow, and MBIST starts only after four.
* The address order of the March engine of bank 0, sub-bank 2. With a
  fault-free memory the changed order still passes, because every read hits
  a word that was already written; it only ends that engine early, and done
  is the AND of all engines. The bench cannot plant a faulty cell, because
  it may not reach inside the design. The netlist MBIST simulation with a
  stuck register file (``sim/``) shows the fail path.
