Runs
====

One row for each run that reached a stage or decided something. Slack is
at the slow corner with 5% derates and 0.2 ns setup uncertainty; before
the clock tree the clocks are ideal. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis, ROT_UNITS = 1 and 2
     - 892ad51
     - synthesis
     - estimate +0.004 (1 unit)
     - 
     - 
     - 
     - 
     - 
     - ``first_synthesis.rst``
   * - placement with repair
     - b89fa74
     - placement
     - -0.059
     - -0.079
     - not timed
     - not routed
     - not routed
     - 4.608
     - ``placement.rst``
