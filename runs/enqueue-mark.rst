Enqueue mark
============

Release 2.0 is built at ``CONFLICT_DEPTH`` 16, so four lane cells a cycle must
hold for pointers that are not striped. The bench's workload run draws its
pointers in sub-bank order. A new bench run, unstriped, draws each enqueued
pointer at random from the free cells of its bank, so the sub-bank is random,
and sends one update with one reference a bank a cycle and four lane cells a
cycle, one a bank, each after its update. The traffic manager stops as late
as the holds allow and keeps the updates it could not send. On the grade's
copy the run carried 3.450 to 3.473 lane cells a cycle over 20,000 cycles,
with ``enq_hold`` high in 26% of cycles and ``lane_hold`` never, and the
waiting updates grew by about 5,000 in each half of the window.

A sub-bank stopped its counter reads while two or more updates waited, and the
bank raised ``enq_hold`` at the same count. Random pointers bring two waiting
updates to one of the sixteen sub-banks every few cycles, and each hold stops
the enqueues of all four banks. At four cells a cycle a lost enqueue cycle is
never made up, so the lane cells that depend on it are lost as well.

The read stop alone bounds the queue. A read stopped in one cycle writes
nothing back in the next, so a queue at or above the mark writes one update a
cycle, and since at most one update a cycle arrives, it never holds more than
the mark plus one, however many the hold loop lets through. The hold is only
needed so that a stream of updates to one sub-bank cannot starve its reads. A
hold mark above the read stop leaves that open: a queue that reaches the read
stop in a cycle without a write-back then stays there under one update a
cycle, with its reads stopped and the hold low. The fix
(``grade/enqueue.patch``) therefore keeps one mark for both and raises it from
two to seven, which leaves the 8-entry queue at most full, with a write in
every cycle in which it is full. ``make enqueue-proof`` proves the bound on the
sub-bank alone, with the entries and the register file cut free. The proof
passes by k-induction, the cover reaches eight updates with a push in step 9,
and with the read stop dropped the bounded check fails the bound.

Marks
-----

Unstriped run, seeds 1 to 4, 20,000 cycles, four cells a cycle offered. A
pair gives the read stop, then the hold.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - marks
     - lane cells a cycle
     - ``enq_hold`` high
     - most waiting in a sub-bank
   * - 2, 2 (2.0)
     - 3.450, 3.473, 3.473, 3.471
     - 26.0% to 26.6%
     - 3
   * - 2, 3
     - 3.968, 3.973, 3.972, 3.972
     - 2.7% to 2.9%
     - 3
   * - 3, 3
     - 3.912, 3.899, 3.908, 3.913
     - 5.3% to 5.8%
     - 4
   * - 3, 4
     - 3.996, 3.995, 3.995, 3.997
     - 0.31% to 0.45%
     - 4
   * - 4, 4
     - 3.988, 3.990, 3.986, 3.985
     - 0.65% to 0.85%
     - 5
   * - 5, 5
     - 3.999, 3.998, 3.997, 3.999
     - 0.08% to 0.17%
     - 6
   * - 6, 6
     - 4.000 in all four
     - at most 0.01%
     - 6
   * - 7, 7
     - 4.000 in all four
     - 0.00%
     - 6

Split marks of 4, 5 and 5, 6 and 6, 7 also carried 4.000 in three or all
four seeds, but they keep the starvation case open. Over seeds 1 to 40 a mark of six fell
below 4.000 in five seeds (12 to 20 cells short) and a mark of seven in one,
seed 16 (3.999, 16 cells short, with ``enq_hold`` high in six cycles). The sixteen-entry queue
with a mark of ten, which also carries 4.000, was not needed.

After the fix
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unstriped run
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - 2.0, cells a cycle
     - 3.450
     - 3.473
     - 3.473
     - 3.471
   * - mark 7, cells a cycle
     - 4.000
     - 4.000
     - 4.000
     - 4.000
   * - 2.0 at 3.97 offered
     - 3.464
     - 3.481
     - 3.461
     - 3.457
   * - mark 7 at 3.97 offered
     - 3.969
     - 3.970
     - 3.968
     - 3.968

With the fix ``enq_hold`` and ``lane_hold`` were high in no cycle of these
windows, no update was left waiting at the traffic manager, and the fullest
enqueue queue held 5 or 6 updates. Every run of the grade's bench passed under
the enqueue queue monitor (``make enqueue-runs``). The sub-bank run and both
seeded random runs fill a queue to all eight entries, which the proof allows.
The sign-off command's design and bench checks pass on both levels, with
7.6 s of simulation for the top's twelve runs. On the top its coverage check
passes and its mutants check catches 29 of 30 and 18 of 20 in control logic,
as for 2.0.

Synthesis of the grade's partition at 1000 ps gave 8,633 cells and
2,713.9 um2 with its memories, against 8,568 cells and 2,710.0 um2 for 2.0,
and a layout estimate that meets the clock with 0 ps to spare, against 2 ps.

Left open
---------

The sign-off bench takes at most twelve runs and refuses a bench that binds
into the design. The unstriped window therefore rides on the two seeded random
runs of the grade (``+unstriped``), and the occupancy watch is a monitor one
level above the bench, as the skid monitor is. The 2.0 partition has not been
laid out again, so its floorplan utilization and timing with the fix are not
measured. The interface's flow control section and R12 of the design review
still give the mark as two.
