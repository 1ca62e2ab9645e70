Flat timing in sign-off's terms
===============================

The committed constraints of ``sculpin_mce`` count every port budget from
the register that ``at_mean_arrival`` names, the one clocked nearest the
mean arrival of its clock. Flat timing of release 1.0.1 ran in the router's
own Tcl shell, and its port slacks did not match what the sign-off command
sees from the same constraints.

Cause
-----

The sign-off command's SDC helper has two versions of ``at_mean_arrival``.
It chooses between them with

.. code-block:: tcl

   if {[info commands ::sta::set_input_delay_cmd] eq ""} {

The router's timer lacks that OpenSTA command, so it takes the first branch.
That branch reads each clock arrival from the text of ``report_arrival`` and
counts only rising-edge registers, leaving out cells whose ``is_macro``
property is set. OpenROAD takes the second branch, which reads the
arrivals from the timing graph, counts every register with an active edge
and leaves out the block masters of the loaded database. The two branches
average over different register sets, so they pick different registers (func
``clk`` at the top with SS and FF loaded: ``u_buckets.g_bucket[9].level[1]``
in the router, ``u_buckets.g_bucket[9].tokens[3]`` in OpenROAD).

Running flat timing in OpenROAD alone does not give sign-off's registers.
There are two more differences:

* The sign-off command times one corner a session, so its register changes
  with the corner. In the 1.0.1 sign-off run (``sta.tsv``, ``nearest``
  lines), func ``clk`` counts from ``u_admit.next_num[4]`` at SS and from
  ``u_buckets.g_bucket[11].level[5]`` at FF.
* Sign-off times the top with the partitions as Liberty views. A flat top
  also counts the 4 partitions' registers into the mean. A trial flat
  session in OpenROAD at func SS picked ``u_bank0/scan_lockup_7_exit`` for
  ``clk``, which is a latch inside a partition.

Change
------

``make flat-timing`` now runs two sessions for each level, mode and corner
(SS, FF). Its rules are in ``flow/flat_timing.mk``.

1. ``flow/handoff_sdc.tcl`` runs in OpenROAD (``$(TIMER)``) on the level,
   with the partition views at the one corner that ``CORNER`` names. It
   resolves each ``at_mean_arrival`` the way sign-off does, and writes the
   constraints with ``-reference_pin`` spelt out to
   ``LAYOUT/LEVEL/flat/MODE_CORNER.sdc``.
2. ``flow/flat_timing.tcl`` reads both netlists and their SPEF files
   (``read_spef -path`` for each partition). It then reads that SDC with a
   direct ``read_sdc``, writes the ``flat:`` lines, and writes the worst
   setup and hold slack through every port with ``flow/port_table.tcl``.
   That file is now shared with ``flow/port_slack.tcl``.

Both rules fail when the log has no line saying that the SDC was read. They
also fail when the lines between the reading markers report an object not
found, a command that does nothing, or an error. The flat sessions run in
OpenSTA (``sta``, ``$(FLAT_TIMER)``) on 4 threads. OpenROAD's own link
flattens the netlist, and then ``read_spef -path u_bank0`` stopped with
STA-0276 (path instance not found). With ``link_design -hier`` the top's
SPEF lost its partition pins (STA-1647 on ``u_bank0:clk`` and others), and
423 drivers were left unannotated. ``flat_timing.txt`` keeps its format, with
one header line for each mode and corner. ``scripts/abstract_vs_flat.py``
now reads the flat log of each mode and corner.

``scripts/flat_vs_signoff.py`` compares the top's flat port slacks with the
port tables of ``flow/port_slack.tcl`` on the committed constraints. That
session times the top with its partition views at one corner in OpenROAD, as
the sign-off command does. The comparison covers every ``[[timing.port]]``
group of ``signoff/sculpin_mce.toml`` and the limits file that it includes.
It fails when a group is off by more than the tolerance, and also on a
missing table, an unparsed line, a group that matches no port, a port in one
table but not the other, and a reference log that reports a problem.

The sign-off command does not record a slack for each port. Its ``sta.tsv``
lists one path for each endpoint. That gives every output port's slack but
not the worst path from an input. This is why the reference is the flow's
copy of sign-off's session and not sign-off's own file.

Results
-------

The run used copies of the 1.0.1 layouts in
``/var/cache/sculpin/flat-helper/layout``. It was started from the working
tree of ``/work/main``:

.. code-block:: text

   make -j4 LAYOUT=/var/cache/sculpin/flat-helper/layout HANDOFF=/var/cache/sculpin/flat-helper/handoff \
     -o LAYOUT/LEVEL/final.v ... flat-timing flat-cases

The ``-o`` options name the copied final netlists, SPEF, odb, DEF, LEF and
Liberty files, so that make never redoes a layout. The first run took 14.5
minutes of wall time, and each top flat session took about 2.5 minutes. The
figures below come from a second run, which repeated only the flat sessions
(7 minutes) after the worst slacks were given two decimals.
``flat_vs_signoff.txt`` ended with:

.. code-block:: text

   flat: pass  54 group figures, largest difference 1.19 ps (tolerance 3.0), 0 failures

The largest difference for a single port was 1.57 ps, at ``scan_out[21]``
setup in shift at SS. An excerpt in ps, func mode, with sign-off's terms
beside each flat figure:

.. code-block:: text

   corner group                                ports    setup sign-off     hold sign-off
   SS      1 scan_in                              32   +106.9   +106.9    +70.5    +70.5
   SS      2 scan_out*                            32    +69.2    +68.0   +722.9   +723.5
   SS      3 lane_* slot_* enq_* desc_ready      219   +148.9   +148.9    +50.4    +50.4
   SS      4 copy_* ret_* lane_hold enq_hold     194   +223.2   +223.2   +120.4   +120.4
   SS      6 reg_*                                86  +1497.0  +1497.0    +41.4    +41.4
   SS      7 tms tdi tdo                           3  +9579.1  +9579.1   +160.9   +160.9
   FF      1 scan_in                              32   +309.7   +309.7    +21.2    +21.2
   FF      2 scan_out*                            32   +207.9   +207.6   +636.8   +637.1
   FF      3 lane_* slot_* enq_* desc_ready      219   +345.4   +345.4    +13.9    +13.9
   FF      6 reg_*                                86  +1728.0  +1728.0    +12.8    +12.8

Only groups that cross a partition pin differ, such as ``scan_out``, which
leaves through each partition's chain exit. The tolerance is 3.0 ps. The two
sessions use the same top netlist, SPEF and register rule, and differ only
in whether the partitions are modelled by netlist and SPEF or by views. The
1.0.1 views-against-flat check found that difference to be up to 2.8 ps on
the worst paths. The smallest sign-off margin at the top is +5.3 ps (hold),
so 3.0 ps is also below it.

The resolved registers were also checked against sign-off's own record in
``/var/cache/sculpin/rel101-build/signoff/sculpin_mce/timing``. The
registers differ by name from sign-off's. In sign-off's own ``sink``
latencies they lie within 0.19 ps of sign-off's register, except for
``clk`` in shift at FF (1.51 ps). Sign-off extracts its own SPEF, so its
mean moves slightly. The flat output-port slacks are within 10.4 ps of the
output slacks in sign-off's ``sta.tsv`` (``tdo`` setup at SS), and that gap
also comes from the extraction. This check was a one-off script in
``/var/cache/sculpin/flat-helper/analysis`` and is not part of the flow.

Worst flat slack over every mode, in ps:

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - hold
     - where
   * - 1.0.1, the router's timer, one session a mode
     - +29.3
     - +6.1
     - ``/var/cache/sculpin/rel101-build/layout/sculpin_mce/flat_timing.txt``
   * - this run, OpenSTA with sign-off's references
     - +29.36
     - +6.02
     - ``/var/cache/sculpin/flat-helper/layout/sculpin_mce/flat_timing.txt``

The worst setup path is inside the partitions (``u_bank2/u_regs``, func at
SS). The worst hold is in ``u_regs.u_status_sync`` (``reg_clk``, shift at
FF). Neither ends at a port, so the references change neither figure. The
references do change the scan_out figures. Setup at FF moved from +191.84 to
+207.87 ps in func, capture and mbist, and in shift it moved from +575.76 to
+613.55 ps at SS and from +736.34 to +753.93 ps at FF. The partition's own
flat timing is +29.36 ps setup (func at SS) and +10.56 ps hold (func at FF).

The rewritten ``flow/port_slack.tcl`` wrote the same 8 top port tables,
byte for byte, as the 1.0.1 run.

Bad inputs
----------

``make flat-cases`` copies the flat port tables and spoils func at SS, and
the comparison must then fail. The ``desc_data[0]`` setup slack was cut to
1 ps:

.. code-block:: text

   flat: func SS group desc_* setup: +1.0 flat, +148.9 sign-off terms
   flat: func SS group * setup: +1.0 flat, +68.0 sign-off terms
   flat: FAIL  54 group figures, largest difference 147.94 ps (tolerance 3.0), 2 failures

The ``copy_valid[0]`` hold slack was replaced by a word:

.. code-block:: text

   flat: FAIL .../flat/cases/flat_unparsed/func_SS.tsv:135 has the slack 'slack'

The first version of that case named ``copy_valid``, which is a bus and
matched no line. The rule saw that the comparison still passed and stopped
with "the flat comparison passed the bad input". A flat table pattern that
names no file ends in ``flat: FAIL ... is missing`` and exits 1.

Not run
-------

* ``make handoff`` was not run. At the time of this run the top's sessions
  through the partition views (``flow/view_timing.tcl``) still ran in the
  router's timer with its references, and ``scripts/abstract_vs_flat.py``,
  run by hand against the 1.0.1 views logs, marked five rows over 4.5 ps
  (scan_out setup, up to 37.3 ps in shift at SS). Those sessions now run in
  OpenROAD with a direct ``read_sdc`` as well, so that both sides take the
  sign-off command's references.
* The TT corner, the sign-off command itself, and the layouts with the new
  top outline were not run.
* No session read sign-off's ``effective.sdc``. That file is written in ns
  without a unit line, so a plain ``read_sdc`` in a ps session would misread
  it.
