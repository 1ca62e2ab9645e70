Sculpin-MCE integration notes
=============================

Sculpin-MCE is delivered as one hard block, ``sculpin_mce``, which contains
four placed copies of the partition ``mce_bank``. You place it below the
traffic manager with its long edge north. This page lists what you receive
and what the block expects from the chip around it. The ports, registers and
TAP instructions are specified in :doc:`interface`, and the floorplan and
clocking in :doc:`plan`.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``sculpin_mce.gds``, with the partitions and macros merged
   * - abstract
     - ``sculpin_mce.lef``
   * - timing
     - ``sculpin_mce_ss.lib``, ``_tt.lib``, ``_ff.lib``, one corner a file
   * - netlist
     - ``sculpin_mce.v`` and ``mce_bank.v``
   * - parasitics
     - ``sculpin_mce.spef`` and ``mce_bank.spef``
   * - constraints
     - ``sculpin_mce_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
   * - scan
     - ``scan_chains.txt``, the chain map

The register files and RAMs are represented by their kit abstracts. Their
Liberty views are typical only, so every timing figure that crosses a macro
is an estimate.

Pins and placement
------------------

Every traffic pin is on the north edge. The lane pins take the middle of the
edge in the traffic manager's frozen order, with the four lanes interleaved
bit by bit (:doc:`plan`, section Frozen north-edge pin order). Each bank's
enqueue, slot, copy and return pins lie above its partition, bank 0 at the
west, and the descriptor pins at the east end. The register port, TAP and
resets are on the west edge, scan and test pins on the east edge, and ``clk``
enters at the middle of the south edge.

The block routes signals on M1 to M7. M8 and M9 carry only its supply mesh,
which must meet the bump array at a 50 um pitch with VDD and VSS in a
checkerboard.

Clocks and resets
-----------------

``clk`` (900 MHz), ``reg_clk`` (250 MHz) and ``tck`` (50 MHz) are
asynchronous to each other in normal operation. In scan shift the tester
must drive ``clk`` and ``reg_clk`` from one clock with aligned edges at
100 MHz, because the chains cross from one domain to the other through a
lockup latch that is timed as a synchronous hop.

The three resets are active low and may be asserted asynchronously. Each is
synchronized inside, so hold ``rst_n`` and ``reg_rst_n`` low for at least
three cycles of their clocks. ``trst_n`` acts without ``tck``. After
``rst_n`` rises, the engine clears its counts for 128 cycles and keeps
``lane_hold`` and ``enq_hold`` high until the clear ends. The buffer manager
must rebuild its free list after every core reset, since the reset discards
all reference counts.

Test
----

Scan has 32 chains, from ``scan_in[n]`` to ``scan_out[n]``, each through the
top and one partition. Set ``test_mode`` high for shift and capture and
``scan_en`` high for shift. Capture runs at 900 MHz. The flops of the chains
are ASAP7 scan flops with an inverting output, so a chain inverts the
pattern at every flop; the chain map gives each chain's length and polarity.

MBIST runs March C- on all 26 macros through the TAP. Load ``MBIST_CTRL``
with 1, wait until ``MBIST_STATUS`` reads done, and read the fail bits. The
run takes the core out of service until the next core reset, so run it only
with traffic stopped.
