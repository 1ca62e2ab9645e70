Sculpin-MCE 1.3 release notes
=============================

Release 1.3 adds spare cells to both levels, so that a later function
change can be made in the metal layers alone. It changes nothing else: the
function, ``ID`` and the register map, the ports, pins, pin order and
outline, the place of every 1.2 cell and the scan chains are those of 1.2.
The spares are placed as an ECO into the routed databases: the partition's
into its routed 1.1 database, the top's into the routed 1.2 ECO top, which
then takes the new partition's views. The RTL, the bench, the reference
model and the 1.2 patches are unchanged, and ``make`` still rebuilds the
1.1 and 1.2 databases.

The release run built everything from a clean checkout of commit
``758ed38`` with an empty ``build/`` and gave SIGNOFF PASS with
``--release`` for ``mce_bank_eco2`` and ``sculpin_mce_eco2``, with every
project script passing (``runs/release-1.3.rst``). ``signoff/pending`` is
empty.

The spares
----------

Each cluster holds 2 ``INVx2``, 2 ``NAND2xp5``, 2 ``NOR2xp33``, one each of
``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``AO22x1`` and ``BUFx4``, one
``SDFHx1`` for each clock around it, and the ``TIELOx1`` that ties every
input, all RVT. Outputs are open. :doc:`integration`, section Spare cells,
tells where they are and how a metal-only change uses them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition (each copy)
     - top
   * - grid over the standard-cell area
     - 4 x 4 over the 73.44 um core
     - 17 x 3 over the 327.24 x 54.00 um band
   * - clusters, spare cells
     - 16, 208
     - 51, 670 (seven in ``desc_store``)
   * - spare flops by clock
     - 16 ``clk``
     - 51 ``clk``, 5 ``reg_clk``, 2 ``tck``
   * - clock buffers for far spare flops
     - 0
     - 16
   * - reach, worst spare type (at most 20 um)
     - 18.55 um
     - 19.33 um
   * - reach of spare flops, worst clock (at most 20 um)
     - 17.87 um
     - 18.60 um

``runs/spare-cells.rst`` derives the grids and goals and records the runs
that set the placement rule. Two rules were added to the plan's. A grid
point off the rows moves to the nearby rows that keep the cells around it
nearest to a cluster, since the nearest free site left the north-edge port
buffers between the session tables 20.6 um from a spare. A spare flop more
than 20 um from a free ungated leaf takes its clock through a buffer beside
the leaf, since a 51.6 um stub broke the clock slew limit at TT.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.3
     - 1.2
   * - sign-off setup / hold, top (ps)
     - +41.0 / +10.8
     - +41.4 / +10.5
   * - sign-off setup / hold, partition (ps)
     - +33.1 / +10.6
     - +33.1 / +10.6
   * - cells added, removed, resized, moved (frozen check), partition
     - 208, 0, 0, 0 (goal exactly 208; 0, 0, 0)
     - 
   * - cells added, removed, resized, moved (frozen check), top
     - 686, 0, 0, 0 (goal exactly 686; 0, 0, 0)
     - 
   * - nets rerouted, partition / top
     - 38 / 183 (at most 64 / 250)
     - 
   * - global route overflow added
     - none (the one edge of 1.2 remains)
     - 
   * - router violations, DRC, LVS
     - 0, clean, clean at both levels
     - the same
   * - flat setup / hold, every mode, SS and FF (ps)
     - +24.9 / +10.6
     - +24.2 / +10.6
   * - flat hold in shift at FF (ps)
     - +11.09
     - +10.82
   * - clock slew, top, worst pin at TT (ps)
     - 59.7 (limit 60)
     - 59.4
   * - static IR drop, top VDD / VSS; partition
     - 1.80% / 1.53%; 0.26%
     - the same
   * - power at the workload, top / partition (mW)
     - 165.35 / 34.30
     - 165.13 / 34.28
   * - leakage at the workload, top / partition (uW)
     - 846.6 / 648.6
     - 846.5 / 648.5
   * - placed cells, top / partition / all
     - 34,427 / 10,018 / 74,499
     - 33,741 / 9,810 / 72,981
   * - partition utilization of the core (sign-off), beside 54% at floorplan
     - 57.4%
     - 57.0%
   * - band utilization
     - 36.2%
     - 35.8%
   * - SLVT share, hold-buffer share
     - 6.33%, 2.29%
     - 6.46%, 2.32%
   * - hand-off SDC against the project's constraints; routing trial on the top's LEF
     - 0.00 ps (70 group figures); 636 pins clean (release run)
     - 0.00 ps; 636 pins clean
   * - scan chains
     - 420 to 423 flops, as 1.2; the spare flops (16 a partition, 58 at the top) on no chain
     - 420 to 423 flops
   * - bench on the patched copy, coverage, mutants
     - as 1.2
     - 4, 100%, 7, 4; 98.9% / 94.6%; 29 of 30 / 18 of 20

The 1.3 column comes from the sign-off runs of ``runs/spare-cells.rst``
(run H) and the project's scripts on the working build, whose routed DEFs
the release run rebuilt byte for byte (``runs/release-1.3.rst``). The 1.2
column is the one-run release of 1.2 (``runs/release-1.2.rst``).
The spare cells add 0.2 mW at the workload, since they switch only on the
clock pins of the spare flops, and shares of SLVT and hold buffers fall
because the spares are RVT and count as cells. The partition's figures
barely move: its longest spare clock stub is 11.1 um. The top's clock slew
was already 59.4 ps against 60 in 1.2 and is 59.7 ps now.

What stays as in 1.2
--------------------

The frozen checks of both levels compare the final layout with its routed
start: ports, pins, pin order, outline and placement are unchanged, no cell
was removed, resized or moved, and the logic is the start's but for the
spare flops, which the logic check names as added registers and the
configuration's ``except`` entry lists with its reason. The partition's
LEF is byte for byte that of 1.2, and ``scripts/lef_pins.py`` compares its
pins with 1.1's in ``make spares``. The chain map equals 1.2's.
``scripts/eco_patch.py`` now leaves ``spare_*`` instances out of its
register matching, and derived again on the 1.3 top against the 1.2
patched netlist it finds no register changed, added or missing
(``make spares-rederive``).

1.2 figures that no longer hold
-------------------------------

For the delivered block every figure that follows the netlist changed a
little: slack, flat timing, cell counts, power, utilization and the view
files. The bench, coverage and mutant figures, the register map, the chain
map and the pin files stand.

Open items and limitations
--------------------------

``signoff/pending`` is empty. The limitations of :doc:`release-1.2` stand,
with these additions:

* The plan puts the ``tck`` spare flops at the west end. The TAP's registers
  were placed around (195, 89) um, so the two ``tck`` spare flops sit in
  clusters c09 and c10 beside them; the ``reg_clk`` ones are at the west
  end, as planned.
* Sixteen spare flops at the top lie more than 20 um from a free ungated
  leaf and take their clock through a buffer each, which the plan did not
  foresee. A later change that uses one of these flops sees the buffer's
  delay in its clock.
* The grid points of the plan were kept, but four at the top and ten in the
  partition lie off the rows and moved by a rule the plan did not give
  (``runs/spare-cells.rst``).
* The top's worst clock slew is 0.3 ps below its limit, as in 1.2.

Not run
-------

No metal-only change was made through the spares, and none was tried in a
scratch copy. No ATPG, dynamic IR drop, electromigration or crosstalk
analysis, and power at TT only, as before. No silicon exists.
