Grid-only IR drop of the top
============================

This run judged the top's power grid at its first floorplan, before any cell
was placed. The only loads were the memories at the power estimates of the
requirements, so every figure here is an estimate. The run is
``build/layout/sculpin_mce/ir_estimate.log`` and is remade by
``make layout-sculpin_mce``.

Set-up
------

The grid is the one in ``flow/sculpin_mce_grid.tcl``: M1 and M2 rails, M5 and
M6 straps in the band, M7 straps of 0.544 um every 10.8 um over the whole die,
and an M8 and M9 mesh of 1.6 um straps every 8 um, VDD and VSS alternating.
The M7 straps land on each partition's M6 supply pins.

The bumps form a 50 um checkerboard centred on the die, 7 by 2 on the
351.0 x 140.4 um outline, so 7 bumps a net. Each bump is fed as four points
on each M9 strap of its own net under its 16 um pad, 56 points a net in all
(``build/layout/sculpin_mce/bumps_VDD.vsrc``, and ``power_sources.toml`` in the
same folder in the form that the sign-off configuration takes).

Loads, all at 0.7 V:

.. list-table::
   :header-rows: 1

   * - load
     - count
     - each (mW)
     - total (mW)
   * - ``fakeram7_64x28`` session tables
     - 4
     - 0.5
     - 2.0
   * - ``fakeram_256x64`` descriptor store
     - 2
     - 2.5
     - 5.0
   * - partition, five ``fakeregfile_128x64``
     - 4
     - 7.5
     - 30.0
   * - all
     -
     -
     - 37.0

That is 0.75 W/mm2 over the die. Each partition is a black box here, so its
7.5 mW is drawn through its M6 pins and its own grid is not in the figure.

Result
------

.. code-block:: text

   Net              : VDD
   Total power      : 3.70e-02 W
   Worstcase IR drop: 7.02e-03 V
   Percentage drop  : 1.00 %
   Net              : VSS
   Worstcase IR drop: 5.37e-03 V
   Percentage drop  : 0.77 %

.. list-table::
   :header-rows: 1

   * - net
     - drop at the estimates
     - at 1.25 times
     - top's share of the limit
     - worst place
   * - VDD
     - 1.00%
     - 1.25%
     - 2.0%
     - descriptor macro 1 at the east edge (341.6, 103.8)
   * - VSS
     - 0.77%
     - 0.96%
     - 2.0%
     - ``u_bank3`` (302.7, 37.8)

The limit of the requirements is 3% at 1.25 times full-rate power, which is
2.4% at the workload's power, shared as 2.0% at the top and 0.4% in the
partition.

The worst VDD point lies east of the last bump column: the 7 columns span
25.5 um to 325.5 um, and the east descriptor macro sits beyond them. An
earlier floorplan of 346.3 x 138.5 um, with the same grid and 6 columns,
read 1.09% on VDD and 1.26% on VSS, so the drop moves by a quarter with the
alignment of the bump array to the straps and the outline.

Not covered
-----------

The logic's own power is left out, and it will be most of the top's power, so
this run only shows that the grid carries the memories with room to spare. M8
and M9 take the extraction rules' resistance (8.4e-3 and 8.9e-3) through
``set_layer_rc``, since the kit gives them none, and sign-off will use its
own. The partition's drop (its 0.4% share) and the full-power run with the
workload's activity are left to sign-off's ``ir`` check at both levels.
