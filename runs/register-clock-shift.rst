Register port clock in scan shift
=================================

The first flat timing of the routed levels (``make flat-timing``, the top's
netlist with the four partition netlists and every level's own SPEF) met
setup and hold in func, capture and mbist, and missed hold in shift:

.. code-block:: text

   flat: shift   SS hold  worst -85.14 ps
   flat: shift   FF hold  worst -62.51 ps

   u_regs.u_request_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  184.8  122.3  -62.5 (VIOLATED)
   u_regs.access_wdata[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  186.0  128.6  -57.4 (VIOLATED)

Cause
-----

In shift, ``clk`` and ``reg_clk`` are one tester clock with aligned edges, so
every path from the register port's flops into the core is timed for hold,
and so is the lockup latch where a chain changes clock. In the other modes
these paths are crossings without hold. The tree builder balances each clock
alone. The ``reg_clk`` tree has 107 sinks and was 65 ps deep at FF, while
``clk`` reaches the top's flops after about 170 ps, because it must also
clock the partitions ahead of their own trees. The request handshake and the
access fields were launched 105 ps before the core captured them.

Fix
---

The clock tree stage now delays the ``reg_clk`` tree at its root with
``BUFx4`` cells until its mean arrival at SS is within 10 ps of the mean of
``clk``. It took 7 buffers, which left ``reg_clk`` 8 ps earlier than ``clk`` at
SS and 2 ps later at FF. Setup in func is not touched, because the register
port's budgets count from its own mean arrival and the crossings are bounded
by maximum delays that ignore clock latency.

.. list-table::
   :header-rows: 1

   * - flat timing, shift
     - before
     - after
   * - hold at SS (ps)
     - -85.1
     - +27.2
   * - hold at FF (ps)
     - -62.5
     - +7.0
   * - setup at SS (ps)
     - +330.9
     - +320.8

Func, capture and mbist stayed met, with a worst hold at FF of 8.6 ps before
and 11.5 ps after. The partitions have no ``reg_clk``, so their flow skips
this step.
