Netlist simulations and target checks on the routed design
==========================================================

The project's own simulations and target checks ran on the routed netlists
of both levels (``build/layout/*/final.v`` and ``final.odb``), with the top
linked to four copies of the partition netlist. Cells come from the kit's
models with delays off, and the memories from the project's models. It took
11 s.

.. code-block:: text

   scan: PASS, 32 chains of 372 to 374 flops
   mbist: PASS, done with status 0000001 within 4101 clk cycles of the request
   mbist: a faulty macro model is in, expecting fail bit 19
   mbist: PASS, done with status 0080003 within 4101 clk cycles of the request
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   check chain lengths        pass  32 chains of 372 to 374 flops, 0.54% apart (at most 2%)
   check slvt design          pass  3.49% of 69513 cells (at most 28%)
   check hold design          pass  2.80% of 10165.64 um2 (under 8%)

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - whole design
   * - SLVT share of cells
     - 1.02% of 8,992
     - 6.13% of 33,545
     - 3.49% of 69,513
   * - hold buffers, share of cell area
     - 2.45% (423 buffers)
     - 3.26% (1,661 buffers)
     - 2.80%
   * - scan chain spread
     - segments 0.41% apart
     - 
     - 0.54% (372 to 374 flops)

Not checked: the simulations run without delays, so clock-tree races are
left to static timing. The capture check covers the pin registers, the
reset synchronizers' first stages and the partitions' enqueue inputs, not
every flop. Only a register file was faulted in the netlist MBIST run; the
RTL bench run ``mbist_faults`` faults every macro.
