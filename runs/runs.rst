Runs
====

One row per run that decided something. Slack is at the slow corner in
``func`` unless stated; hold at the fast corner. Figures rest on the SRAMs'
own Liberty views.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 01
     - ``7f0db69``
     - detailed placement, FFE_TAPS = 8
     - -14.86
     - -35,794
     - -0.44 (before repair)
     - 0 (trial global route)
     - not run
     - 1.095
     - ``01_first_placement.rst``
