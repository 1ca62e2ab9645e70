Memory clock pins on the register tree
======================================

The clock tree stage takes every memory clock pin off the clock before the
tree is built, because the tree builder puts macros on a tree of their own
and clocks them well ahead of the flops. After the tree each memory is hung
on the register tree again. This record is about how it is hung. All runs are
the clock tree stage of ``mce_bank`` on one placed netlist, timed with
placement wires at SS and FF.

First try
---------

Each memory's ``wclk`` and ``rclk`` went onto the leaf net whose buffer lay
nearest its pins. Hold repair then added 667 buffers, and the port registers
behind one leaf were clocked 45 ps after the mean:

.. code-block:: text

   24   63.9  142.2   71.8  234.9 ^ clkbuf_leaf_50_clk/Y (BUFx6f_ASAP7_75t_L)
              143.6    8.6  243.5 ^ u_req_in.req_num_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Two clock pins of 25 fF each tripled the load of that leaf, whose slew rose
to 142 ps, so its 24 flops and the memory were 40 ps late. The data into the
memory then met a late capture edge, and the memory's own 50 ps hold came on
top.

Fix
---

Each clock pin now gets a ``BUFx12f`` of its own, 3 um out from the pin edge,
driven from the net above the nearest leaf buffer, so that the memory sits at
the same depth as the flops. A single ``BUFx6f`` for both pins of a memory
was tried first and still gave 115 ps of slew at the pins.

.. list-table::
   :header-rows: 1

   * - memory clock
     - hold buffers at the tree
     - memory latest arrival at SS (ps)
     - flops at SS (ps)
     - port registers from the mean at SS (ps)
   * - on the nearest leaf
     - 667
     - 233
     - 174 to 229
     - -5.1 to +45.2
   * - one BUFx6f per memory
     - 527
     - 224
     - 174 to 198
     - -4.0 to +4.9
   * - one BUFx12f per pin
     - 391
     - 198
     - 174 to 198
     - not measured

The same scheme serves the six memories at the top. With port buffers added
since, the present partition has 297 hold buffers at the tree stage and its
port registers lie 2.7 ps before to 20.9 ps after the mean at SS. On the
routed partition the last sign-off run read 21.0 ps of port skew and
30.2 ps of clock slew at TT, and both passed.
