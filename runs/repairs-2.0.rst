Repairs of release 2.0
======================

Release 2.0.1 is release 2.0 with four repairs, laid out afresh from
synthesis on the same outlines, pins and flow. This record gives the faults,
the runs that decided the layout and the figures before and after. Flow
figures are the stage reports' ``summary:`` lines (worst slack over SS and
FF, router parasitics); sign-off figures come from the sign-off command.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - seen
     - mend
   * - refill restart
     - ``REFILL_INTERVAL`` = 100 written over a running count of 20 left
       the old count running, and a copy was admitted 20 cycles after the
       one before
     - ``grade/refill.patch``: a pulse from the register port reloads the
       count on every write
   * - two-edge core reset
     - with ``rst_n`` low across exactly two edges in mid-traffic,
       ``copy_valid 1111, ret_valid 0011`` five cycles after the fall, and
       each bank queued 129 copy cells against 128 credits
     - ``grade/reset.patch``: every top register that takes a partition
       output stays in reset until the partitions are in reset
   * - unstriped throughput
     - 3.450 to 3.473 lane cells a cycle on random pointers, ``enq_hold``
       high in 26% of cycles (``runs/enqueue-mark.rst``)
     - ``grade/enqueue.patch``: one mark of seven for the read stop and
       ``enq_hold``
   * - flat timing verdict
     - a flat worst slack of -80 ps passed every project script
     - ``scripts/flat_verdict.py`` in ``make flat-timing``

The bench runs refill_restart and reset_edges fail without their patches
and pass with them (``make repair-cases``, messages "where no refill tick
was due" and "before traffic ran again"; 10 and 21 errors without the
mends). The unstriped window fails without the enqueue patch at 3.450
(``make enqueue-case``). The flat verdict rejects the bad inputs
flat_negative (func SS setup at -80 ps) and flat_missing (the mbist FF hold
line left out) in ``make cases``.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - run
     - change
     - top, flow
     - what followed
   * - 1
     - the three RTL repairs
     - +3.8 / +10.0 ps; partition +21.6 / +10.3 ps
     - partition SIGNOFF PASS; top sign-off failed ``crossings``
   * - 2
     - reset bypass from kit cells
     - -8.0 / +9.4 ps, on ``scan_in[6]`` to a reg_clk SI pin
     - scan entry through a clk flop
   * - 3
     - scan entry through a clk flop
     - -2.2 / +7.9 ps, on ``scan_in[7]`` to a clk SI pin
     - a second ECO round
   * - 4
     - second ECO round on the extracted wires
     - +30.5 / +7.9 ps
     - sign-off

Run 1. The partition ended at +21.6 / +10.3 ps in the flow and gave SIGNOFF
PASS at +34.9 / +9.9 ps. The top's sign-off passed its slack check but
failed the reset crossing in func and mbist:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
         fail reset/rst_n: rst_n reaches u_buckets.g_bucket[0].u_config_gate.u_icg.ENA,
         which is no flip-flop, ... and 1611 more

Synthesis had built the bypass mux of ``u_core_reset`` as one OA222 with
the consensus term (``rst_n`` or ``second_stage``) beside its two arms, so
``test_mode`` held at 0 no longer cut the pin off the core reset net in
structure, though it did in logic. The 2.0 netlist before the repairs had an
AO21 there. ``grade/reset_bypass.patch`` builds the bypass from an inverter
and an AO22 instance of the kit, as ``mce_clock_gate`` builds its gate from
the kit's ICG, and synthesis keeps both.

Run 2. The new synthesis of the top (26,660 cells, against 27,201 in run 1)
placed differently, and every top scan input lies at the east edge while
the reg_clk flops lie at the west end. A segment that also holds reg_clk
flops entered through one of them, and that path is bounded by one core
period from the pin:

.. code-block:: text

   u_regs.port_wdata[23]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)  979.8  987.7   -8.0 (VIOLATED)

``SCAN_ENTRY_CLK``, a setting of the 2.0 top alone, makes such a segment
enter through the clk flop nearest its input, which the capture clock's own
latency then serves.

Run 3. The entry flop of segment 7 was still 250 um from its pin. The
ECO's design repair buffered that net for slew with small buffers, and its
timing repair, on estimated wires, found nothing to do:

.. code-block:: text

   eco: setup 34.3 ps, hold 6.2 ps, 8 slew, load or fanout violations
   u_regs.cfg_wdata[31]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 1197.3 1199.5   -2.2 (VIOLATED)

Run 4. The ECO now repairs once more on its own extracted wires when setup
is still short after the first round:

.. code-block:: text

   eco: setup -2.3 ps after round 1, repairing again on the extracted wires
   eco: 20 nets to route again
   eco: 0 violations after detailed route
   eco: SS setup worst slack 30.44

The 1.1 levels and the 2.0 partition end their first round positive, so
their databases are unchanged: routed DEF sha1 ``efb9f3c3``, ``2618f2cb``
and ``6705ffe3``. The 2.0.1 top is ``2c7c8b47``.

Sign-off
--------

The first sign-off of the run 4 top failed ``levels`` alone, because the
partition's run had read the grade's ``mce_reset_sync.v`` before the bypass
patch. The partition was signed off again on the same layout, then the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2.0.1
     - 2.0
     - limit
   * - setup / hold, partition, sign-off
     - +34.9 / +9.9 ps
     - +23.2 / +10.7 ps
     - 0 / 0 ps
   * - setup / hold, top, sign-off
     - +38.1 / +7.0 ps
     - +33.4 / +9.7 ps
     - 0 / 0 ps
   * - flat setup / hold, top, every mode, SS and FF
     - +22.7 / +8.0 ps
     - +16.7 / +10.7 ps
     - 0 / 0 ps
   * - synthesized cells, partition / top
     - 8,628 / 26,660
     - 8,563 / 26,732
     -
   * - placed cells, partition / top
     - 10,029 / 34,807
     - 10,002 / 34,563
     -
   * - unstriped lane cells a cycle, seeds 1 and 2
     - 4.000
     - 3.450 and 3.473 (RTL)
     - 4

Release run
-----------

A clean clone of commit ``503e9ce``, with an empty ``build/`` and the lock
beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` from 17:08 to 17:56.
No step was done by hand. Its routed DEFs equal the working build's
(``efb9f3c3``, ``2618f2cb``, ``6705ffe3``, ``2c7c8b47``).

.. code-block:: text

   flat: pass  mce_bank: 16 worst slacks, setup +22.73 ps, hold +10.27 ps
   flat: pass  sculpin_mce: 16 worst slacks, setup +22.73 ps, hold +7.96 ps
   handoff: every check passed
   scan: PASS, 32 chains of 418 to 424 flops
   reset: PASS, no control output unknown after reset acted, 1091 clk cycles checked
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mce_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sculpin_mce_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Not checked
-----------

* Seed 16 of the unstriped run carries 3.999 lane cells a cycle with the
  mend (``runs/enqueue-mark.rst``); seeds 1 to 4 carry 4.000.
* The reset bypass instances are RVT AO22x1 and INVx1 as written; the
  router may resize them, and no run has looked at them beyond the crossing
  check and the netlist simulations.
* The sub-bank model in ``make model`` keeps its two-entry enqueue queue and
  mark of two, so it checks the ordering rules, not the mark of seven. It
  was not run for this change.
