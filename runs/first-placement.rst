First placement
===============

Both levels were taken through the layout flow to placement:
floorplan, power grid, scan flop swap, timing-driven global placement at
1111 ps, chain stitching by location, and repair of slew and load with
legalization. The netlists were a synthesis of the RTL of this run with the
flow's own synthesis script, 7,871 cells for ``mce_bank`` and 26,534 for
``sculpin_mce`` with the partition as a black box. The top placed the partition
from its abstract, written from the partition's placed database. You can
repeat the run with ``make layout``. Timing is at SS with the functional
constraints, ideal clocks and wires estimated from placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mce_bank``
     - ``sculpin_mce``
   * - die (um)
     - 72.846 x 73.440
     - 351.000 x 140.400 (2.500:1)
   * - utilization, cells, taps and macros over the core
     - 54.0% at the floorplan, 55.2% placed
     - 57.1% placed, partitions counted as macros
   * - plain channels (um)
     -
     - 11.923 between and beside the partitions, none with a cell
   * - setup WNS / TNS (ps)
     - +57.9 / 0
     - +72.3 / 0
   * - worst setup path
     - sub-bank 3 register file read to ``u_release.return_count[3]``
     - lane 1 session table read to ``u_buckets.g_bucket[0].level[7]``
   * - worst hold slack (ps), not yet repaired
     - -6.7, ``req_num[4]`` to its input register
     - -6.4, ``enq_refs[4]`` to ``u_xbar.bank_enq_refs[4]``
   * - flops swapped for scan flops, left out
     - 1,968, none
     - 4,073, 100 (the test access port on ``tck`` and its asynchronous resets)
   * - scan segments or chains
     - 8 segments of 246 flops
     - 32 chains of 373 to 374 flops
   * - lockup latches
     - 8, one at each segment's exit
     - 36, one at each partition entry and 4 at clock changes
   * - global route overflow (trial, before the clock tree)
     - 0 (233 tracks on the first routes)
     - 0 (7,739 tracks on the first routes)
   * - run time, floorplan to placement
     - 14 s
     - 30 s

The worst setup paths are the two that the design plan names as its hazards: the partition's
counter read-modify-write from the register file into the return queue, and
the top's session lookup into the one-cycle bucket update. The hold misses are
input ports with a minimum delay of 0 into their pin registers, which hold
repair behind the clock tree is to mend. The floorplan check passed at both
levels, and so did the early sign-off of the placed partition DEF (``lock``,
``placement``, ``exceptions``, ``constrained`` and ``sdc``, SIGNOFF PARTIAL).
The placed, stitched partition netlist was proved equal to the RTL by the
equivalence job in ``tools/``, with ``scan_en`` held at 0 and ``scan_out`` left
out on both sides, in 8 s.

Faults found on the way
-----------------------

The first placed partition stopped at the flow's check for unconstrained
endpoints, on ``mbist_fail[0]``. Its driving flop had lost its output net in
the scan swap. The swap script took a net whose database identifier is 0 for
a missing net, since its handle prints as zeros, and did not reconnect it. The
script now tests for a missing net by name only, and the endpoint passed.

The same check then stopped the top on the 32 ``scan_out`` ports and the two
reset synchronizers' first stages, although the constraints bound the first
with a false path and the second with a maximum delay. The check now leaves
out ports under a false path and counts an end as constrained when a path to
it is reported.

The early sign-off of the placed top DEF failed on its constraints, not on the
layout. It passed ``lock``, ``placement`` (taps) and ``sdc``, and reported:

.. code-block:: text

   FAIL  constrained  30 of 33 items passed, 187 s
           fail output_delay/func: 32 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   FAIL  exceptions   2 of 3 items passed, 187 s
           fail paths: 3 of 54 exceptions match no path in any mode: set_false_path at constraints/sculpin_mce_func.sdc:54, ...

The top's functional, capture and MBIST constraints cut ``scan_out`` with a
false path, where sign-off asks for an output delay on every output, and it
finds that the false path matches no path. The constraints have to change, the
layout does not.

Not run
-------

Clock trees, hold repair, detailed routing and the full sign-off were not run.
The trial global routes above carry the clock as an ordinary net. The chain
map (``build/layout/sculpin_mce/scan_chains.txt``) has not yet been flushed in
simulation. The partition's abstract comes from its placed database, with
ideal clocks, and is an estimate of the routed one.
