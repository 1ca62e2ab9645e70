Register file pin access in the partition
=========================================

The first detailed route of ``mce_bank`` stopped before it began. The router
found no way into any signal pin of the five ``fakeregfile_128x64`` files:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_copyq.u_store.u_macro/rdata_out[0] (fakeregfile_128x64).
   971 pins have none (...). 971 pins of blocks lie on no track of their layer
   (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

The files' pins are 24 nm tall M4 shapes on one edge, on a 48 nm grid from
the file's origin. The M4 tracks run every 48 nm from 12 nm. The files stood
on the core's lower edge at y = 1.080 um, which is 24 nm off that grid, so
every pin lay between two tracks.

Fix
---

``flow/mce_bank_macros.tcl`` now places each file at a multiple of 48 nm
(y = 1.104 um for the sub-banks, 38.736 um for the copy queue, which is
rounded down so that it stays inside the core). The top's macro script puts
the partitions, session tables and descriptor macros on the same grid.

Second fault
------------

With the pins on tracks, routing ran for 5 minutes and left 130 to 232
markers, all within 0.1 um of the pin edge of ``g_sub[1]``:

.. code-block:: text

   Violations left: 92 Metal Spacing on M4, 63 Short on M4, 44 Lef58EolKeepOut on M4,
     16 Corner Spacing on M4, 16 Lef58SpacingEndOfLine on M4, 1 Short on M5.
   violation type: Corner Spacing  srcs: net:_02162_ net:VDD
     bbox = (28.1150, 1.4640) - (28.1380, 1.4880) on Layer M4

The file's own M4 obstruction starts 100 nm in from its pin edge, and its
M4 supply stripes start 48 nm in. Several nets of a sub-bank reach many pins
of one file (``wdata_in[0]``, ``[4]`` up to ``[60]`` share one net), and the
router joined those pins with short M4 jogs in the free strip inside the
edge, and with vias dropped from M5 onto the pins. Both touched the stripes.
An M4 obstruction over the strip alone moved the jogs onto the vias and left
130 markers.

``flow/mce_bank_macros.tcl`` now closes M4 over the strip between the pins
and the file's obstruction, and M5 over the pins themselves, so that each pin
is reached along its own M4 track from outside the file.

.. list-table::
   :header-rows: 1

   * - run
     - markers after detailed route
     - detailed route time
   * - file off the track grid
     - no route (DRT-0073)
     -
   * - on the grid
     - 232
     - under a minute, then gave up
   * - M4 closed over the strip
     - 130
     - 302 s
   * - M4 strip and M5 over the pins closed
     - 0
     - 4 s

The same netlist and placement were used for the last three rows. The
partition's sign-off ``routing`` and ``drc`` checks then passed.
