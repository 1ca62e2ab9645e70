Metal-only ECO
==============

Release 1.4 changes ``ID`` to 0x5C0E_0002 and IDCODE to 0x1C0E_0001 in the
metal layers of the routed 1.3 top alone (``make metal-eco``). This record
gives the patch, the goals, the runs that set the patch's form, failed ones
included, and the cost of the change against 1.3.

Patch
-----

``scripts/metal_patch.py`` compared the routed 1.3 top's netlist with the
synthesized 1.4 copy, register by register, and found the three registers
that the plan expects and no other:

.. code-block:: text

   metal patch: 3 registers changed, 0 added, 0 missing, 4215 unchanged
   metal patch: u_regs.reg_rdata[0]$_DFF_P_: select _07420_ & _03567_ & _01689_
   metal patch: u_regs.reg_rdata[1]$_DFF_P_: select _07420_ & _03567_ & _01689_
   metal patch: u_tap.data_shift[28]$_DFFE_PP_: select _25625_ & _25628_ & _25642_ & _04046_

The register port's select is the old D decode of ``reg_rdata[0]`` ahead of
its hold buffer (``_07420_``, which already holds the reset, the read and
the ``ID`` address terms), with ``port_state[0]`` and ``port_addr[0]`` low
(both nets are the flops' QN). It is high exactly when the port loads ``ID``
for a read, and both bits share it. The TAP's select is Capture-DR with
IDCODE selected, from three decode nets of the state and instruction and
``instruction[3]``. The solver proved each select equal to the difference of
the two D functions over every state, and then proved every register of
``u_regs`` and ``u_tap`` of the patched netlist equal to the 1.4 netlist
(737 proofs) before the layout stage ran.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs, output
     - distance to its load
   * - ``spare_c04_xor2_1``
     - XOR before ``reg_rdata[0]``
     - ``net11507``, ``eco3_n1``; ``eco3_n2``
     - 4.75 um
   * - ``spare_c05_xor2_1``
     - XOR before ``reg_rdata[1]``
     - ``net11482``, ``eco3_n1``; ``eco3_n3``
     - 21.65 um
   * - ``spare_c05_buf_1``
     - drives the shared select
     - ``eco3_n4``; ``eco3_n1``
     - 9.31 um
   * - ``spare_c05_nor2_2``, ``spare_c05_nand2_1``, ``spare_c05_inv_1``
     - the ``ID`` select
     - ``_07420_``, ``_03567_``, ``_01689_``
     - 0.22 to 1.35 um
   * - ``spare_c09_xor2_1``
     - XOR before ``data_shift[28]``
     - ``_25735_``, ``eco3_n7``; ``eco3_n8``
     - 14.07 um
   * - ``spare_c09_nor2_1``, ``spare_c09_nand2_1``, ``spare_c09_nand2_2``
     - the IDCODE select
     - ``_25625_``, ``_25628_``, ``_25642_``, ``_04046_``
     - 1.16 to 2.21 um

Cluster c04 holds the XOR nearest both ``reg_rdata`` flops, so the second
XOR is the next nearest free one, in c05. The patch touches 23 nets: the
tie nets of c04, c05 and c09, the three old D nets, the seven select
inputs and ten new nets.

Goals
-----

A metal-only change adds, removes, resizes and moves no cell, so those four
goals in ``signoff/sculpin_mce_eco3.toml`` are exactly 0. The stage routes
only the nets that the patch touches and holds every other net as special
wiring, so the bound on nets rerouted is the 23 touched nets. The
``[frozen]`` table keeps ports, pins, pin order, outline, placement and
base layers, and the layers V5 to V9 and M6 to M9, against the routed 1.3
DEF (``d0b86671``).

Runs
----

Stage trial. The routing stage was first run on a trial patch that
connected two spares to an existing net whose 1.3 wiring ran on M6 and
M7. The stage named that net, and the sign-off command's ``frozen`` check
failed on exactly it:

.. code-block:: text

   fail layer/V5: 1 changes: _04810_ (VIA56 gone from 168.156 86.48)
   fail layer/M6: 1 changes: _04810_ (VIA56 gone from 168.156 86.48)

None of the real patch's touched nets has 1.3 wiring above M5.

First derivations. The first run of the patch script stopped on 37 scan
lockup latches, which it counted as registers missing from the synthesized
netlist. Only flops must match, as in the 1.2 patch script, and the rule
was changed. The next run failed its own proof on 46 TAP registers, because
the proof read simulation values cached from an earlier stimulus; the
values are now cleared before each comparison. Neither run reached layout.

Run A. The ``ID`` select came from ``spare_c05_nor2_2`` straight to both
XORs, in c04 and c05. The stage routed the 22 touched nets with 0
violations and the frozen check passed, but the select net was slow at SS:

.. code-block:: text

   group timing: func SS net eco3_n1 slew 316.1 ps capacitance 7.05 fF

against the cells' 320 ps limit. A ``NOR2xp33`` cannot drive two loads 20
um apart with margin, so a select that feeds flops in more than one cluster
now takes a spare ``BUFx4`` after its last gate, placed at the XORs' centre
(the plan's "one more spare buffer").

Run B. With the buffer the select net reads 36.6 ps and 6.87 fF at SS. The
stage reported:

.. code-block:: text

   metal eco: 23 touched nets, 0 of them with 1.3 wiring on frozen layers
   metal eco: 35426 nets held as special wiring, 734926 shapes
   metal eco: 0 violations after detailed route, 6 s
   metal eco final: 0 router violations in the spliced layout
   metal eco def: PASS, only the 23 touched nets differ from build/layout/eco3/sculpin_mce/0_base.def

The sign-off command with ``--record`` on this build gave SIGNOFF PASS for
``sculpin_mce_eco3`` (30 passed; antenna, rebuilt, faults and record not
applicable):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS sculpin_mce_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence proved the routed 1.4 netlist equal to the 1.4 RTL's netlist.
The goals read 0 cells added, removed, resized and moved, and 23 nets
rerouted. ``mce_bank_eco2`` passed again unchanged (30 passed).

Layers
------

Read from the DEF by ``scripts/metal_eco_def.py``, the new wiring of the 23
nets lies on M1 to M5 and V1 to V4 (one new net on M1 and M2 alone), and
every other net and every component line equals 1.3's. The masks from V5 up
are those of 1.3, so a revision of a taped-out 1.3 would need new masks for
M1 to M5 and V1 to V4 only: nine of the eighteen metal and via masks from
M1 to V9. Summed from the NETS sections of the two DEFs, the touched nets
hold 312.4 um of wire in 1.4 (M2 7.8, M3 10.1, M4 221.8, M5 72.6 um)
against 65.3 um on the 13 of them that exist in 1.3 (M2 30.7, M3 25.7, M4
8.9 um): with every other net held, the router found M2 and M3 full
around the clusters and took the new wiring up to M4 and M5. The sign-off
wire length rose from 300,032 to 300,279 um.

Cost
----

Slacks of the top through the partition views, one mode and corner a
session (``make metal-eco-timing``), in ps. Hold moves by 0.2 ps at most,
and func, capture and mbist give the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup, whole top, func SS / FF
     - +24.9 / +219.9
     - +21.1 / +220.0
   * - hold, whole top, func SS / FF
     - +33.1 / +11.1
     - +33.1 / +11.1
   * - setup, ``reg_clk``, func SS / FF
     - +1459.5 / +1715.6
     - +1459.5 / +1715.5
   * - hold, ``reg_clk``, func SS / FF
     - +40.9 / +11.1
     - +40.9 / +11.1
   * - setup, ``tck``, SS / FF
     - +9450.9 / +9714.0
     - +9412.1 / +9703.8
   * - hold, ``tck``, SS / FF
     - +48.7 / +17.0
     - +48.7 / +17.0
   * - setup / hold, whole top, shift SS
     - +631.9 / +33.1
     - +631.9 / +33.1
   * - setup / hold, whole top, shift FF
     - +766.8 / +11.1
     - +767.1 / +11.1
   * - hold, ``reg_clk``, shift SS
     - +34.2
     - +34.0
   * - sign-off setup / hold, top
     - +41.0 / +10.8
     - +38.9 / +10.9
   * - flat setup / hold, every mode, SS and FF
     - +24.9 / +10.6
     - +21.1 / +10.6
   * - worst slew on the touched nets, SS
     - 66.8 ps (``_25628_``)
     - 206.3 ps (``_01689_``), limit 320
   * - largest capacitance on a touched net other than a tie net, SS
     - 14.19 fF (``_25625_``)
     - 17.18 fF (``_25625_``)
   * - nets rerouted, layers touched
     -
     - 23; M1 to M5, V1 to V4
   * - spares used
     -
     - 10 (3 XOR2, 3 NAND2, 2 NOR2, 1 INV, 1 BUF)
   * - reach of the used types over free spares (limit 20 um on a fresh level)
     - xor2 19.06, nand2 18.60, nor2 18.50, inv 18.44, buf 19.25 um
     - xor2 34.24, nand2 22.71, nor2 18.50, inv 18.44, buf 24.35 um
   * - power at the workload, top
     - 165.35 mW
     - 165.36 mW

The setup loss of 3.8 ps at SS is on the core clock, not on the changed
paths, which have over 1.4 ns in ``reg_clk`` and 9 ns in ``tck``. The worst
path, ``u_regs.access_addr[13]`` to ``u_regs.drops_credit_count[16]``, runs
beside the new wires in the register block: its launching flop's output
net gained 0.3 fF of coupling (slew 90.6 to 94.0 ps, 1.8 ps later) and its
clock leaf 0.5 ps, and the rest is spread over the path. The select
literals ``_01689_`` and ``_03567_`` now also drive the NAND2 in c05, some
10 um from their flops, so their capacitance rose from about 3 to 12 fF;
both are well inside the limits.

With three XOR2 spares used, 1027 cells at the west end of the band are
now more than 20 um from a free XOR2 (34.24 um at most), 35 cells from a
free NAND2 (22.71 um) and 117 from a free BUF (24.35 um). The reach check
names every one of them in ``build/checks/sculpin_mce/spare_reach.txt``,
which the hand-off carries. Over all spares, used ones included, every
type still reaches within 20 um. The design review expected about 27 um
for the XOR2; the two XORs of the register port came from the adjacent
clusters c04 and c05, which leaves a wider hole.

Not run: a metal-only change through a spare flop, dynamic IR drop and
crosstalk analysis.
