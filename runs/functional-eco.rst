Functional ECO of release 1.2
=============================

Release 1.2 splits ``DROPS_ROOM`` into room and credit drops
(``doc/interface.rst``, Register port). The RTL change is ``eco/rtl.patch``,
applied to a copy in ``build/eco1/src`` and synthesized with the 1.1 script
into ``build/synth/sculpin_mce_eco1/netlist.v``. These runs brought that
change into the routed 1.1 top (``build/layout/sculpin_mce/final.odb``,
DEF sha1 ``2618f2cb...``) without touching the partition or moving a cell of
the 1.1 layout.

Patch
-----

``scripts/eco_patch.py`` compares the routed 1.1 netlist with the patched
netlist register by register. Registers keep their names through synthesis
and scan swap, gate and net names do not. Each register's D function is
simulated on 2,048 biased random vectors over the cut points (registers,
ports, memory and partition outputs). Where the values differ, the register
has changed. Where they agree, every register of ``u_admit`` and ``u_regs``
is proved equal by Z3, since a change such as a decode of one address shows
on no random vector. Registers outside those two instances, which the patch
does not reach, rest on simulation; the sign-off command's ``equiv`` and
``rtl`` checks prove the whole ECO netlist afterwards.

On the 1.2 netlists this finds 80 changed registers and 42 new ones. The
patched netlist differs from 1.1's in those registers alone; their fan-in
cones in it hold 3,573 nets, of which 422 were proved equal to nets of the
routed 1.1 netlist. The ECO adds 366 gates and the 42 flops, and removes 80
gates:

.. list-table::
   :header-rows: 1

   * - registers
     - why
   * - ``u_admit.count_drops_room[2:0]``
     - counts room drops only
   * - ``u_regs.core_rdata[31:0]``, ``core_err``
     - 0x0008 is read from ``DROPS_CREDIT``
   * - ``u_regs.core_state[0]``, ``cfg_valid[0]``, ``cfg_write``,
       ``cfg_addr[2:0]``, ``cfg_wdata[31:0]``
     - 0x0008 no longer falls through to the bank space
   * - ``u_regs.port_state[2:0]``, ``port_request``, ``reg_ack``, ``reg_err``
     - the port side no longer refuses 0x0008
   * - new: ``u_admit.room_q[3:0]``, ``count_drops_credit[2:0]``,
       ``u_regs.events_drops_credit[2:0]``, ``drops_credit_count[31:0]``
     - the split one stage after the decision, and the counter

No register of the decision cycle, the bucket loop or the session tables
changed, as the plan's split intends (design review R18).

For each changed register the script walks the fan-in cone in the patched
netlist and reuses every net that the database already has: a net whose
simulated values equal those of a database net (or their inverse) is
proved equal before it is taken. Where a cone would still copy more than
30 gates, the script keeps the register's old D pin and selects the new
value only where the two differ: it takes a counterexample, keeps the cut
points whose single flip ends the difference, widens that cube with the
solver until no difference lies outside it, and looks for a cut point, a
reused net or two of them under an AND or an OR that equals the new D
inside the cube. Each choice is proved. The gates of the database that are
left without loads are removed.

Runs
----

Figures are the router's at SS (setup) and FF (hold) with the functional
constraints, after the functional ECO stage; overflow is from its
incremental global route.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - run
     - gates added / removed
     - setup ps
     - hold ps
     - start cells moved
     - overflow
   * - A: whole cones, new cells legalized at the mean of their pins
     - 1,453 / 1,231
     - -18.5
     - 10.3
     - 11
     - 242 edges by 254 tracks
   * - A with two free sites beside each new cell
     - 1,453 / 1,231
     - -2.1
     - 10.2
     - 24
     - 252 edges by 260 tracks
   * - B: new cells spread by the placer at density 0.5, others fixed
     - 1,453 / 1,231
     - 35.8
     - 8.2
     - 1
     - none left
   * - B with the start cells fixed through repair too
     - 1,453 / 1,231
     - 52.6
     - 8.2
     - 0
     - none left
   * - C: old D behind a select for large cones
     - 366 / 80
     - 0.3
     - 9.6
     - 0
     - 2 edges by 2 tracks
   * - D: as C, density 0.35
     - 366 / 80
     - 16.4
     - 10.3
     - 0
     - 1 edge by 1 track

Run A left the 1,495 new cells where their fan-in lies, around the register
port, and the incremental route overflowed there (x 130 to 160 um, y 70 to
90 um); free sites beside each cell did not help, since the area was
already full. Run B spreads the new cells with the global placer while
every start cell is fixed, and the route closed without overflow. One
buffer of the 1.1 layout still moved by one site in B: repair shifted it
while it was unlocked, so the start cells now stay fixed from placement to
the end of repair, and no start cell moves.

Run B kept 1,453 gates, 1,187 of them in the cone of ``core_rdata``: the
patched synthesis groups the register read multiplexer differently, so
few of its inner nets exist in the 1.1 netlist. Run C keeps the 1.1 read
path and selects ``drops_credit_count[n]`` when the core decodes 0x0008
(``core_state`` and ``access_addr``, 19 cut points), which cut the patch
to 366 gates. Of these, 148 form the new 32-bit saturating counter and its
clear, 74 the selects of ``core_rdata``, and the rest the decodes of the
register port and the split in ``u_admit``. Run D spreads the new cells
further. Its one edge over capacity lies at (152.19, 79.23) um, one of the
four edges over capacity after the 1.1 top's own global route
(``build/layout/sculpin_mce/congestion_repaired.rpt``), so the ECO adds no
overflow anywhere else. The detailed route of every run ended with 0
violations.

Scan
----

The 42 new flops are scan flops on the leaf net of the nearest ungated
``clk`` flop. Each joins the nearest chain that holds fewer than two new
flops, behind the nearest ``clk`` flop there, so no chain changes clock at a
new flop and no lockup latch is added. 21 chains took two flops each. The
1.1 chains hold 420 to 421 flops; the 1.2 chains hold 420 to 423
(6 of 420, 5 of 421, 14 of 422, 7 of 423; ``functional_eco.log``), within
the 2% limit of 8 flops (design review R19).

Against the 1.1 chain map (``build/layout/sculpin_mce/scan_chains.txt``),
every chain keeps its 1.1 elements in their 1.1 order. Chains 5, 7, 17 and
24 to 31 are unchanged. Chains 0 to 4, 6, 8 to 16, 18 to 23 each take two
new flops: ``drops_credit_count`` bits in 16 of them, ``room_q`` in chains
19 and 20, ``count_drops_credit`` in 9 and 23, and ``events_drops_credit``
in 0 and 13.

Sign-off checks on run D
------------------------

``signoff run signoff/sculpin_mce_eco1.toml --only logic,timing`` on the
working build of run D passed size, structure, frozen, crossings, equiv,
rtl, parasitics, electrical, slack and corners, with setup +41.4 ps and
hold +10.5 ps. The release build laid the same ECO top (DEF sha1
``a042ad77...``) and gave SIGNOFF PASS with ``--release``
(``runs/release-1.2.rst``). Its frozen figures are 423 cells added (the
patch's 408 and 15 repair buffers), 80 removed, 0 resized, 0 moved and 1,047
nets rerouted, against goals of at most 450, 80, 0 and 1,250: the patch's
cells with one buffer for each new flop, the patch's sweep, and the
nets that the patch touches (408 new, 202 of the 1.1 netlist that its
gates read, 80 old D nets, and the scan, clock and enable nets of the new
flops, about 850) with a fifth more for the neighbours that the router
takes up again.

Hand-off SDC
------------

The first hand-off from run D failed its SDC comparison: 3,261 port
figures differed by up to 1.84 ps at SS, against the tolerance of 1.0 ps.
Setup and hold moved together, so the reference time was not the cause.
The one hand-off SDC of each mode named ``u_regs.errors_count[8]``, the
register nearest the mean clock arrival at both corners (0.14 ps off at SS,
0.38 ps at FF), while the project's constraints, timed a corner a session,
took ``u_admit.end_desc[23]`` at SS and ``u_buckets.g_bucket[27].level[5]``
at FF. The clock paths that the ports share with those registers differ,
and so does the pessimism removed. On the 1.1 top the three choices lay
closer in the tree and the largest difference was 0.79 ps. The hand-off now
writes one SDC for each mode and corner, resolved at that corner, and the
comparison reads 0.00 ps; the two bad SDC inputs still fail it.
