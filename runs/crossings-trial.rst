Crossings trial on the placed top
=================================

The ``[[crossing]]`` entries of ``signoff/sculpin_mce.toml`` were written from
the RTL before any layout existed. To check their names and schemes early, the
crossing check alone was run on the first placed top
(``build/layout/sculpin_mce/6_place.def``) with scan stitched. The partition
had only its slow timing view, so that view also stood in for its typical and
fast corners in a scratch folder. The crossing check judges structure only, so
the stand-in changes nothing it reports, but no other figure of this run
counts.

::

   FAIL  crossings    9 of 13 items passed, 532 s
     fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_lockup_1_exit (reg_clk)
       to u_bank0.scan_in[1] (clk), scan_lockup_5_exit (reg_clk) to u_bank0.scan_in[5] (clk), ...
     fail synchroniser/u_regs.port_request: u_regs.core_done to u_regs.u_done_sync.first_stage:
       stage 1 of 2 (u_regs.u_done_sync.first_stage) must feed one flip-flop of its own clock
       and nothing else, and feeds scan_lockup_1_exit, u_regs.u_done_sync.second_stage

Every functional crossing was found under its entry.

.. list-table::
   :header-rows: 1

   * - entry
     - func
     - capture
     - mbist
   * - ``reset/rst_n``
     - 2
     - 
     - 2
   * - ``other/rst_n`` (reset bypass in test mode)
     - 
     - 2,492
     - 
   * - ``other/trst_n``
     - 10
     - 10
     - 10
   * - ``synchroniser/u_regs.port_request``
     - 6
     - 6
     - 6
   * - ``qualified/u_regs.port_write``
     - 114
     - 114
     - 114
   * - ``synchroniser/u_tap.mbist_request``
     - 28
     - 28
     - 28
   * - unlisted
     - 4
     - 4
     - 4

Both failures come from the scan stitching, not from the entries. Top chain
segments that hold both ``clk`` and ``reg_clk`` flops end on their ``reg_clk``
flops, so the exit lockup latch is clocked by ``reg_clk`` and drives a ``clk``
flop of the partition. In shift the two clocks are one and the hop is timed, but
in the other modes it is a structural crossing. One segment also ends on the
first stage of ``u_regs.u_done_sync``, which the crossing check does not allow.
The fix belongs to the stitcher: walk ``reg_clk`` flops before ``clk`` flops so
that every top segment ends in ``clk``, and keep a synchronizer's first stage
off the last place of a segment. No crossing entry was added, because listing a
scan hop would hide a real crossing of the same shape.

Shift mode was not searched, since it only shifts chains, and the ``static``
and ``other`` entries are taken on their reasons.
