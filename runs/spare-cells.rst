Spare cells
===========

Release 1.3 places spare clusters into the routed 1.1 partition and the
routed 1.2 ECO top (``flow/spares.tcl``, ``make spares``). This record
derives the grids, the cell counts and the goals, and gives the runs that
set the placement rule, failed ones included.

Grids
-----

A cluster is 13 cells: 2 ``INVx2``, 2 ``NAND2xp5``, 2 ``NOR2xp33``, one
each of ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``AO22x1``, ``BUFx4`` and
``SDFHx1``, and the ``TIELOx1`` that ties them, all RVT, which is the main
flavour of both levels (24,819 RVT against 4,478 LVT logic cells at the
top). On a regular grid the worst reach, between cell centres, is half the
x pitch plus half the y pitch.

.. list-table::
   :header-rows: 1

   * - level
     - area (um)
     - grid
     - pitch (um)
     - reach on the grid (um)
     - cells
   * - ``mce_bank``
     - core, 73.44 x 73.44 from (1.08, 1.08)
     - 4 x 4
     - 18.36 x 18.36
     - 18.36
     - 208 of 10,018 (2.1%)
   * - ``sculpin_mce``
     - band above the partition row, 327.24 x 54.00 from (1.08, 76.68)
     - 17 x 3
     - 19.25 x 18.00
     - 18.62
     - 663 and seven more flops, 670 of 34,411 (1.9%)

A 4 x 3 grid over the partition reaches 21.4 um, and 16 x 3 over the band
19.2 um before any cluster moves off a memory, which runs B to D below show
is too little room.

The stage finds the core, the band (the core above the partitions' top
edge), the rows, the region and group of the descriptor store and the
clock leaves by query. Each grid point keeps its place where it lies on a
row. A grid point off the rows, on a memory or its keep-out, moves to the
point on the rows, among the nearest in eight directions and up to 4 um
beyond, that leaves the logic cells within one and a half pitches nearest
to a cluster, each placed cluster counted by its farthest cell and each
unplaced one by its point plus 2 um. A grid point inside the extent of the
``desc_store`` region joins that group when the region's free rows are
nearer than any others. The cells then take the free sites nearest to the
point, largest first after the first spare flop, with every existing cell
left where it is.

Spare flops
-----------

Each cluster's first flop takes the clock of most of the registers whose
nearest grid point it is. Then, for each clock, the cluster that covers the
most registers still without a spare flop of their clock within 20 um
(judged from the cluster's centre less 2 um for where the flop lands) takes
one more, until every register is covered. Each flop joins the nearest
ungated leaf net of its clock, measured to that net's nearest flop, that
holds no spare flop yet.

The partition has one clock and 25 ungated leaf nets, and each of its 16
clusters takes one ``clk`` flop. The top has 83 ungated ``clk`` leaves, 5 of
``reg_clk`` and 12 of ``tck``. Its 103 ``reg_clk`` registers lie along the
band's south edge from x = 34 to 128 um, and its 100 ``tck`` registers
around (195, 89) um, where the TAP was placed, not at the west end. So c01,
c03, c04, c05 and c06 each hold a second flop on ``reg_clk`` (all five
``reg_clk`` leaves are used) and c09 and c10 one on ``tck``: 58 flops.
Where no free ungated leaf lies near, the flop's clock wire would be long:
up to 55.6 um at c34, the band's north-west corner, whose nearest ungated
``clk`` leaf serves flops from x = 62 um on. The first sign-off of the top
(run F below) failed the clock slew limit on such a stub, so a spare flop
more than 20 um from its leaf takes its clock through a ``BUFx4`` placed
beside the leaf's nearest flop (``sparebuf_c16_1``, whose output net is
``sparebuf_c16_1_clock``). Sixteen spare flops at the top need one, none in the
partition, whose longest stub is 11.1 um.

Goals
-----

Cells added are the plan's count exactly: 208 in the partition, and 686 at
the top, which are the 670 spares and the 16 clock buffers named in
``spares.txt`` (``sparebuf_c00_1``, ``c01_2``, ``c02_1``, ``c05_2``,
``c14_1``, ``c16_1``, ``c17_1``, ``c18_1``, ``c19_1``, ``c34_1``,
``c35_1``, ``c36_1``, ``c37_1``, ``c44_1``, ``c46_1`` and ``c47_1``). The
timing ECO and shift ECO stages that follow found nothing to repair at
either level. Cells removed, resized and moved are 0.

The spares touch one new tie net a cluster, one clock leaf a spare flop and
one new net a clock buffer: 32 nets in the partition and 125 at the top.
The router takes up neighbours of the nets it routes again; the bound
allows as many neighbours as touched nets, so nets rerouted is at most 64
in the partition and 250 at the top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - run
     - placement rule
     - reach check
   * - A
     - grid points kept, or moved to the nearest free site; a point inside
       the extent of ``desc_store`` joins it
     - partition 19.41 um, pass; top 24.4 to 26.2 um for every type, fail:
       28 port buffers at (322 to 328, 79 to 81) um below the east
       descriptor memory, whose clusters c16 and c33 had gone into the gap
   * - B
     - a point in the region's extent joins it only where the region's free
       rows are nearer (c14 and c16 take the rows below the memories)
     - top ``OAI22xp5`` 20.55 um and ``SDFHx1`` 20.14 um, fail: the north
       edge port buffers at (156, 130.5) um between c41 and c42, since c42
       sat at the session tables' east keep-out and its cells spread 2.4 to
       3.7 um further east
   * - C
     - an off-row point moves to the minimax point of the cells in its grid
       cell
     - top ``NOR2xp33`` 20.38 um, fail: the minimax point of c42 lay at
       (165.3, 122.2) um, 0.6 um from its grid point
   * - D
     - an off-row point moves to the nearest rows up, down, left or right,
       whichever leaves the cells around it nearest to a grid point
     - top ``SDFHx1`` 20.28 um, fail: c42 moved above the session tables,
       and ``_35155_`` at (155.5, 114.6) um was judged against c41's grid
       point, while c41's flop sat 2 um west of it
   * - E
     - as D, in eight directions and up to 4 um beyond the first row, with
       placed clusters counted by their farthest cell
     - partition 18.55 um, top 19.33 um at most, pass
   * - F
     - as E; sign-off of both levels with ``--record``
     - the partition passed; the top failed ``clocks`` alone: slew
       74.9 ps at TT (at most 60) at ``spare_c16_sdfh_1/CLK``, 35 of 4,313
       clock pins over, all on the leaf that took c16's 51.6 um stub. Hold
       slack fell to +6.9 ps (1.2: +10.5), since the long stubs delay their
       leaves' own flops
   * - G
     - as E, with a clock buffer for each spare flop more than 20 um from
       its leaf, its output net named as the buffer
     - the sign-off command's netlist reader refused the top (a net and a
       cell named ``sparebuf_c00_1``), and extraction left the 16 nets
       without parasitics
   * - H
     - as G, the buffers' output nets named ``sparebuf_<cluster>_<n>_clock``
     - top 19.33 um at most, the same clusters; sign-off below
