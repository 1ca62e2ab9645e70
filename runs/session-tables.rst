Session tables at the top
=========================

The four 64x28 session tables first stood as two facing pairs in the middle
of the band, lanes 0 and 1 in a west column turned FN and lanes 2 and 3 in an
east column in N, 20 um apart, so that the admission logic would lie between
them. The floorplan check failed on that placement:

.. code-block:: text

   check macro_pins_face_logic  FAIL  g_lane\[3\].u_session.u_table.u_macro (R0) has pins west, away from its logic

Cause
-----

The placer did not put the admission logic between the columns. The
``mce_admit`` flops came out at x = 217 um on average, east of the die's
middle at 173 um, drawn by the crossbar and by the descriptor store at the east
end. Most of the cells on lane 3's read data followed them and lay east of
the table's east edge (198.1 um), so that the table's pins faced away from the
centre of its logic. Widening the gap to 30 um moved nothing, and the check failed again.

Fix
---

The four tables now stand in one column just west of the middle, all turned FN,
so that every table's pins face east toward the admission logic. The same
netlist was placed both ways to compare. The margin below is how far the
centre of the cells on a table's pins lies from the table's centre toward its
pin edge, for the table where it is least.

.. list-table::
   :header-rows: 1

   * - arrangement
     - top netlist
     - least margin
     - check
     - setup WNS at SS (ps)
   * - two facing columns, 20 um apart
     - 33,129 cells (first RTL)
     - below 0 (lane 3)
     - fail
     - +37.4
   * - two facing columns, 30 um apart
     - 33,129 cells
     - below 0 (lane 3)
     - fail
     - not read
   * - two facing columns, 20 um apart
     - 25,933 cells
     - 0.2 um (lane 3)
     - pass
     - +47.5
   * - one column, pins east
     - 25,933 cells
     - 4.7 um (lane 0)
     - pass
     - +59.0
   * - one column, pins east (present flow)
     - 26,534 cells
     - 3.9 um (lane 2)
     - pass
     - +72.3

On the 25,933-cell netlist the facing columns passed by 0.2 um only, which is
the same placement as the failing one within the placer's noise. The column
keeps a margin of several microns on every netlist tried. Slack is from
placement with ideal clocks and says little about the arrangement.
