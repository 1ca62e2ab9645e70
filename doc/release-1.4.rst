Sculpin-MCE 1.4 release notes
=============================

Release 1.4 marks the register map that holds ``DROPS_CREDIT``. ``ID``
reads 0x5C0E_0002 and the TAP's IDCODE carries version 1 (0x1C0E_0001), so
that software can tell the 1.2 map from the 1.1 map without probing 0x0008
(:doc:`interface`, Release identity). Nothing else changes. The change is
made in the metal layers of the routed 1.3 top alone, through its spare
cells, as the revision of a taped-out block would be: the base layers of
1.3 stay, with the same cells in the same places and the fill included, and
so do the masks from V5 up. The partition is not touched, and the top keeps
the 1.3 partition's views.

The RTL, the bench and the 1.2 patches are unchanged. The change is the
patch pair ``eco/id/rtl.patch`` and ``eco/id/tb.patch``, which ``make``
applies to a copy in ``build/eco3`` after the 1.2 patches. That copy is
synthesized, and its netlist is the reference against which the routed 1.4
top is proved equal.

The release run built everything from a clean checkout of commit
``1e83dec`` with an empty ``build/`` and gave SIGNOFF PASS with
``--release`` for ``mce_bank_eco2`` and ``sculpin_mce_eco3``, with every
project script passing (``runs/release-1.4.rst``). ``signoff/pending`` is
empty.

The change
----------

Three flops change in the netlist: bits 0 and 1 of ``reg_rdata``, which
invert in the cycle in which the register port loads ``ID`` for a read, and
bit 28 of the TAP's data shift register, which inverts in Capture-DR with
IDCODE selected. ``scripts/metal_patch.py`` finds exactly these by
comparing the 1.3 netlist with the 1.4 netlist, and would stop on any
other. Each gets a spare ``XOR2xp5`` in front of its D pin, fed by its old
D net and a select that the solver proves equal to the difference of the
two next-state functions:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - flops
     - select
     - spares
   * - ``reg_rdata[0]``, ``reg_rdata[1]``
     - the old ``reg_rdata[0]`` decode, ``port_state[0]`` low and
       ``port_addr[0]`` low, which is the check state, an ``ID`` read and
       ``reg_rst_n``
     - XOR2 in c04 and c05; NAND2, INV, NOR2 and BUFx4 in c05
   * - ``u_tap.data_shift[28]``
     - Capture-DR and IDCODE, from three decode nets and
       ``instruction[3]``
     - XOR2, two NAND2 and NOR2 in c09

The ``ID`` select feeds XORs in two clusters and is driven by a spare
buffer, since a ``NOR2xp33`` alone gave 316 ps of slew at SS against the
320 ps limit. The patched netlist is proved equal to the 1.4 netlist in
``u_regs`` and ``u_tap`` before the layout stage runs, and a select with one
term dropped is its bad input.

``make metal-eco`` applies the patch to a copy of the routed 1.3 top. In a
session read from the 1.3 DEF, every net that the patch does not touch is
held as special wiring, the spares are connected, and the 23 touched nets
are routed on M2 to M5 with pins on M1, with 0 router violations. Their new
wiring is spliced into the 1.3 DEF, and a comparison holds every component
line and every other net's wiring to 1.3's. No repair, antenna, placement
or fill step runs. ``runs/metal-eco.rst`` gives the patch, the runs and the
cost.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.4
     - 1.3
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 686, 0, 0, 0 (spares)
   * - nets rerouted (goal)
     - 23 (at most 23)
     - 183 (at most 250)
   * - layers changed against the start
     - M1 to M5, V1 to V4
     -
   * - setup / hold, top, sign-off
     - +38.9 / +10.9 ps
     - +41.0 / +10.8 ps
   * - setup / hold, partition, sign-off
     - +33.1 / +10.6 ps
     - +33.1 / +10.6 ps
   * - flat setup / hold, every mode, SS and FF
     - +21.1 / +10.6 ps
     - +24.9 / +10.6 ps
   * - worst slew on the touched nets, SS
     - 206.3 ps (limit 320)
     - 66.8 ps
   * - top clock slew at TT (limit 60 ps)
     - 59.65 ps
     - 59.7 ps
   * - power at the workload, top
     - 165.36 mW
     - 165.35 mW
   * - static IR drop, top / partition
     - 1.80% / 0.26%
     - 1.80% / 0.26%
   * - spares used, top / partition
     - 10 / 0
     - 0 / 0
   * - reach over free spares, worst type, top
     - 34.24 um (XOR2)
     - 19.33 um

The 1.4 column comes from the sign-off runs with ``--record`` and the
project's scripts on the working build of commit ``0f68248``
(``runs/metal-eco.rst``), the 1.3 column from the 1.3 release. The setup
loss at the top is on the core clock beside the new wires in the register
block, through coupling, and not on the changed paths, which keep more
than 1.4 ns of slack in ``reg_clk`` and 9 ns in ``tck``.

What stays as in 1.3
--------------------

The frozen check of ``sculpin_mce_eco3`` compares the final DEF with the
routed 1.3 top: ports, pins, pin order, outline, placement and base layers
are unchanged, and so are the layers V5 to V9 and M6 to M9. The top's LEF
has the pins of 1.3 in name, direction, use, shape and signal order
(``scripts/lef_pins.py``); the file lists the supply pins first, because
the 1.4 database is read back from DEF. The scan chains and chain map are
those of 1.2. The functional patch script derived on the 1.4 top against
the 1.4 netlist finds no register changed, added or missing
(``make metal-rederive``). The four-state reset simulation takes its
expected ``ID`` and IDCODE from the RTL the netlist under test was built
from (design review R26), and it passes on the 1.3 netlist with the 1.3
values and on the 1.4 netlist with the 1.4 values. The hand-off's TAP
table comes from the 1.4 copy's TAP.

Open items and limitations
--------------------------

``signoff/pending`` is empty. The limitations of :doc:`release-1.3` stand,
with these additions:

* With three XOR2 spares used, 1027 cells at the west end of the band are
  more than 20 um from a free XOR2 (34.24 um at most), 117 from a free
  BUFx4 and 35 from a free NAND2. The reach check names them, and the
  hand-off's ``spare_reach.txt`` lists them. The design review expected
  about 27 um for the XOR2; the register port's two XORs came from the
  adjacent clusters c04 and c05.
* The XOR before ``reg_rdata[1]`` stands 21.65 um from its flop, because
  the nearer XOR went to ``reg_rdata[0]``.
* The register port's select uses the old decode net of ``reg_rdata[0]``.
  A later change to that decode changes the select too, and must be proved
  with the patch script again.
* The routed 1.4 layout takes 3.8 ps of setup from the core clock at SS
  through coupling to the new wires; the top keeps +38.9 ps at sign-off.
* ``scripts/eco_patch.py``, the functional patch script of 1.2, reads the
  solver's counterexamples under names with their first letter cut off
  (``tate:`` for ``state:``), so those counterexamples never reach its
  simulation vectors. The proofs themselves are not affected, only which
  nets the patch reuses. It is left as it is, because a fix would change
  the 1.2 patch, and the 1.2 database would no longer rebuild byte for
  byte. ``scripts/metal_patch.py`` reads them correctly.

Not run
-------

No ATPG, dynamic IR drop, electromigration or crosstalk analysis, power at
TT only, and no metal-only change through a spare flop. No silicon exists.

Release history
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - release
     - change
     - signed off from
     - record
   * - 1.0
     - first release
     -
     - ``runs/release-1.0.rst``
   * - 1.0.1
     - signed off against the outline goal of its time, a top of at most
       53,200 um2; its lock check now fails, since the locked limits hold
       43,500 um2
     - ``dfc7f4f``
     - ``runs/release-1.0.1.rst``
   * - 1.1
     - top outline shrunk to 43,402 um2
     - ``71d7572``
     - ``runs/release-1.1.rst``
   * - 1.2
     - ``DROPS_CREDIT`` at 0x0008 by a functional ECO on the routed 1.1 top
     - ``7ccfab9``
     - ``runs/release-1.2.rst``
   * - 1.3
     - spare cells at both levels
     - ``758ed38``
     - ``runs/release-1.3.rst``
   * - 1.4
     - ``ID`` and IDCODE by a metal-only ECO through the spares
     - ``1e83dec``
     - ``runs/release-1.4.rst``

The RTL was frozen at commit ``cf6e1d2``. Two changes followed, each with
a reason: the conflict depth of 16 (``runs/conflict-depth-16.rst``) and a
13-entry request skid (``runs/skid-depth.rst``). The partition synthesizes
to 8,631 cells against the plan's 22,000, and the top is larger than its
16,000 because the 64 token buckets take about 14,700 cells; nothing was
padded or cut. To rebuild release 1.0.1, check out ``dfc7f4f`` into a clean
folder with an empty ``build/`` and run ``make signoff
SIGNOFF_FLAGS=--release``, as ``runs/release-1.0.1.rst`` describes.
