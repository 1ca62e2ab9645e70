Runs
====

``runs.csv`` has one row for each level of each run that decided something,
failed runs included. Each run named there also has a short record
``RUN.rst`` in this folder with its cause, its figures and what followed.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``run``
     - the record's name
   * - ``level``
     - ``mce_bank`` or ``sculpin_mce``
   * - ``stage``
     - the last stage that the run reached: synthesis, floorplan, placement,
       clock tree, routing, final or sign-off
   * - ``wns_ps``, ``tns_ps``
     - worst and total negative setup slack at the slow corner in the main mode;
       at synthesis the layout estimate of the synthesis report
   * - ``hold_ps``
     - worst hold slack over modes at the fast corner, from the clock tree on
   * - ``overflow``
     - global-route overflow, from routing on
   * - ``drc``
     - violations after detailed routing
   * - ``area_um2``
     - standard-cell area without macros and fill
   * - ``cells``
     - standard cells without macros, partition instances, fill and taps
   * - ``note``
     - what the figures rest on

An empty field was not measured at that stage. Figures that rest on the
memories' typical-only Liberty or on a partition's early abstract are estimates,
and the note says so.
