First routed layout
===================

Both levels were taken from placement through the clock tree, global and
detailed routing, the timing ECO and the final stage, to GDS, with the
partition's routed abstract and views under the top. You can repeat the run
with ``make layout flat-timing``. The netlists are the synthesis of the RTL of
this run, 7,849 cells for ``mce_bank`` and 26,520 for ``sculpin_mce``. Timing is
at SS for setup and at SS and FF for hold, in the func constraints, with
estimated wires up to global routing and extracted parasitics from the
detailed route on.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``mce_bank`` setup / hold (ps)
     - cells
     - ``sculpin_mce`` setup / hold (ps)
     - cells
   * - clock tree built, before repair
     - +19.2 / -50.3
     - 8,571
     - +12.7 / -49.5
     - 33,396
   * - clock tree, repaired
     - +37.5 / +9.9
     - 8,869
     - +88.1 / +9.9
     - 32,379
   * - global route, repaired
     - +55.9 / +11.0
     - 8,992
     - +79.8 / +10.2
     - 33,085
   * - detailed route, extracted
     - +63.0 / +9.2
     - 8,992
     - +88.4 / +7.9
     - 33,085
   * - ECO and final
     - +63.0 / +9.2
     - 8,992
     - +88.4 / +10.4
     - 33,233

.. list-table::
   :header-rows: 1

   * - figure
     - ``mce_bank``
     - ``sculpin_mce``
   * - global route overflow, first routes / final
     - 500 tracks / 0
     - 8,063 tracks / 0
   * - tightest global route area
     - 78% at (29.6, 39.9)
     - 96% at (140.2, 106.0)
   * - detailed route markers
     - 0
     - 0
   * - hold buffers, share of cell area
     - 423, 2.45%
     - 1,386, 2.75%
   * - SLVT cells
     - 1.0%
     - 9.2%
   * - run time, placement to GDS
     - about 1 minute
     - about 2.5 minutes

The top's first routes overflowed at the middle of the band, where the lane
fan-out converges on the session tables and admission, and the router cleared
it in its extra rounds. Flat timing of the routed levels met every mode at
both corners once the register port's clock was balanced (see
``register-clock-shift.rst``):

.. code-block:: text

   flat: func    SS setup worst 62.99 ps
   flat: func    FF hold  worst 9.21 ps
   flat: shift   FF hold  worst 8.29 ps

Faults found on the way
-----------------------

At the top, design repair after global routing added 5,067 buffers and 2,350
resized cells, and setup repair then swapped the threshold of 7,229 cells:

.. code-block:: text

   [INFO RSZ-9972] Found 5561 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 5067 buffers in 4989 nets.

These buffers sharpen edges on nets that run over the partitions, against
crosstalk, which no limit of this design asks for. Design repair is now left
to the placement stage and to the ECO, and the global route stage repairs
timing alone. The top then ended with 33,233 cells in place of 37,849.

The ECO found seven slew violations at the top, all on ``test_mode``, which
reaches the four partitions with a 425 ps edge against a 320 ps limit.
Repair leaves ports under case analysis alone unless told. Placement now
repairs them, but the routed net still came out too slow, so the ECO repairs
it on extracted wires. It rerouted 293 nets and left no marker and no slew
violation.

Not run
-------

Scan shift, MBIST and four-state simulation of the routed netlists are not
part of this run. Hold repair in the flow sees the func constraints alone, so
shift hold was judged only by the flat timing above and by sign-off.
