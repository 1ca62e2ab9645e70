Sculpin-MCE 1.2 release notes
=============================

Release 1.2 splits the count of copies dropped with a token into
``DROPS_ROOM`` (no staging entry at admission) and a new register,
``DROPS_CREDIT`` at 0x0008 (no copy credit). The change is made as a
functional ECO on the routed 1.1 top: the RTL, the testbench, the reference
model and the flow scripts of 1.1 are unchanged and still build the 1.1
databases, and the change lives in ``eco/`` as patches that make applies to
a copy. The partition is not touched.

The release build ran ``make signoff`` from a clean checkout of commit
``e2a04b7`` with an empty ``build/``, and the project's own scripts and
bad-input cases passed there on the ECO top. The sign-off step ran at
commit ``f362674`` once the figures were recorded, and the ECO top's
sign-off command by hand after its design file was built
(``runs/release-1.2.rst``). The partition, the 1.1 top and the ECO top
(``signoff/sculpin_mce_eco1.toml``) give SIGNOFF PASS with ``--release``
and nothing pending.

Register change
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - address
     - register
     - 1.2
   * - 0x0006
     - ``DROPS_ROOM``
     - copies dropped for want of room; in 1.1 for want of room or credit
   * - 0x0008
     - ``DROPS_CREDIT``
     - new: copies dropped for want of copy credit (RO, write clears, 32
       bits, saturating, core domain); unmapped in 1.1

A copy with a token but no room counts as a room drop even when credit was
missing too. Room is judged as admission judges it, after the earlier lanes
of the cycle. Until either counter saturates or is cleared, the sum of the
two equals 1.1's ``DROPS_ROOM`` on the same traffic. ``ID`` keeps its 1.1
value, so software tells the releases apart by a read of 0x0008, which ends
with ``reg_err`` in 1.1. :doc:`interface`, section Register port, gives the
register map and the definition of room.

The split is made one stage after the admission decision, from 1.1
registers (``dropped_room``, ``admitted_q``) and a new registered copy of the
room flags (``room_q``), so that nothing is added in the decision cycle
(design review R18).

What the ECO added
------------------

``make`` synthesizes the patched copy, and ``scripts/eco_patch.py`` derives
the patch against the routed 1.1 netlist (``runs/functional-eco.rst``).
``flow/functional_eco.tcl`` applies it to a copy of the routed 1.1 database,
and the 1.1 timing ECO, shift ECO and final stages follow in
``build/layout/sculpin_mce_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.2
     - goal
   * - registers changed, added
     - 80, 42
     - 
   * - gates added by the patch, removed
     - 366, 80
     - 
   * - cells added, removed, resized, moved (frozen check)
     - 423, 80, 0, 0
     - at most 450, 80, -, 0
   * - nets rerouted
     - 1,047
     - at most 1,250
   * - global route overflow added
     - none: one edge one track over, where the 1.1 route overflowed
     - none
   * - chains changed, flops a chain
     - 21 of 32 take two flops each; 420 to 423
     - at most two each, within 2%
   * - lockup latches added
     - 0 (each new flop follows a ``clk`` flop)
     - 

The patched netlist differs from 1.1's in 80 changed and 42 new registers,
whose fan-in cones there hold 3,573 nets. 422 of those nets were proved
equal to nets of the routed 1.1 netlist and reused. The 32 bits of
``core_rdata`` keep their 1.1 read path behind a select of the core's decode
of 0x0008, and the other changed registers take their cones from the
patched netlist. The new cells were spread by the placer over free band
space near their fan-in and fan-out with every 1.1 cell fixed, and the
repair touched only new cells.

Figures
-------

Every figure below comes from the release build (``runs/release-1.2.rst``);
the 1.1 column is the 1.1 release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.2 (ECO top)
     - 1.1
     - limit
   * - sign-off setup / hold, top (ps)
     - +41.4 / +10.5
     - +80.2 / +9.9
     - 0 / 0
   * - sign-off setup / hold, partition (ps)
     - +33.1 / +10.6
     - +33.1 / +10.6
     - 0 / 0
   * - flat setup / hold, every mode, SS and FF (ps)
     - +24.2 / +10.6
     - +29.4 / +10.6
     - 0 / 0
   * - flat top port slacks against sign-off's terms
     - 1.20 ps at most
     - 1.20 ps at most
     - 3.0 ps
   * - static IR drop, top
     - 1.80% VDD, 1.53% VSS
     - 1.80% VDD, 1.53% VSS
     - 2.0%
   * - power at the workload, top (mW)
     - 165.1
     - 165.1
     - 
   * - placed cells, top / all
     - 33,741 / 72,981
     - 33,398 / 72,638
     - 
   * - SLVT share, hold-buffer share
     - 6.46%, 2.32%
     - 6.45%, 2.33%
     - 28%, 8%
   * - band utilization
     - 35.8%
     - 35.5%
     - 
   * - scan chains
     - 420 to 423 flops
     - 420 to 421 flops
     - within 2%
   * - hand-off SDC, largest port slack difference
     - 0.00 ps (a file a mode and corner)
     - 0.79 ps (a file a mode)
     - 1.0 ps
   * - routing trial on the top's LEF
     - 636 pins, no failure
     - 636 pins, no failure
     - no failure
   * - bench on the patched copy: lane cells, slot fill, release, fill
     - 4, 100%, 7, 4
     - 4, 100%, 7, 4 (1.1 RTL)
     - 4, 100%, 8, 5
   * - coverage, lines / branches
     - 98.9% / 94.6% (patched copy)
     - 98.1% / 94.0%
     - 90% / 90%
   * - mutants, all / control
     - 29 of 30 / 18 of 20 (patched copy)
     - 29 of 30 / 19 of 20
     - 85% / 70%

The top's setup slack fell from +80.2 to +41.4 ps. In flat timing the
tightest path is now the new 32-bit counter's
(``u_regs.drops_credit_count``). The extra surviving control mutant on the patched copy is the ``session_addr`` load
enable in ``mce_regs``, which ``runs/mutants.rst`` argues is equivalent; on
1.1 the sign-off command set it aside, and on the patched copy both of its
analyses ran out of time.

1.1 figures that no longer hold
-------------------------------

The 1.1 top's own figures stand for the 1.1 database, which this commit
still builds and signs off. For the delivered block, every figure of the top
that follows the netlist changed with the ECO: setup and hold slack, flat
timing, the chain lengths, the cell count, power and IR drop. The hand-off
SDC is now one file for each mode and corner, where 1.1 had one for each
mode (:doc:`integration`, Port budgets). The partition's figures, the 1.1
bench figures, coverage and mutant scores of the 1.1 RTL are unchanged.

Open items and limitations
--------------------------

``signoff/pending`` is empty. The limitations of :doc:`release-1.1` stand,
with these additions:

* The patch is larger than the plan's tens of cells. The new 32-bit
  saturating counter and its clear take 148 gates, and the register port's
  decodes of 0x0008 are copied where the patched synthesis built them
  differently from 1.1. The 32 bits of ``core_rdata`` keep their 1.1 read
  path behind a select, without which the patch took 1,453 gates.
* Registers outside ``u_admit`` and ``u_regs`` are taken as unchanged on
  simulation alone by the patch script; the sign-off command's ``equiv`` and
  ``rtl`` checks prove the whole ECO netlist.
* The incremental global route of the ECO ends with one edge one track over
  capacity, at a place where the 1.1 route already overflowed; detailed
  routing closes it with no violation.
* The release's sign-off step did not start from an empty build: it ran in
  the build that ``make signoff`` had made from a clean checkout one commit
  earlier, and the ECO top's run was started by hand after its design file
  was built (``runs/release-1.2.rst``). ``make signoff`` now builds that
  file itself, which no run has yet shown from an empty build.
* The ECO's setup slack is below 1.1's: the tightest path is the new
  counter's, placed in free band space away from the register port.

Not run
-------

No ATPG or fault-coverage figure, no dynamic IR drop, electromigration or
crosstalk analysis, and power at TT only, as before. No bench run reaches
the saturation of either drop counter. The hand-off SDC files were read by
OpenROAD's timer alone. No silicon exists.
