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
   * - spare cells, margin 20 um, share 2.2%
     - bbbd8ff
     - placement
     - -0.029
     - -0.044
     - not timed
     - not routed
     - not routed
     - 4.608
     - ``spare_cells.rst``
   * - plain clock tree (memories on the tree)
     - trial on b89fa74's placement
     - clock tree, before repair
     - -1.173
     - -6.9
     - -0.510
     - not routed
     - not routed
     - 4.608
     - ``clock_tree.rst``
   * - clock tree with memory taps
     - a6cedfb
     - clock tree
     - +0.226
     - 0
     - +0.100
     - not routed
     - not routed
     - 4.721
     - ``clock_tree.rst``
   * - routing, snapshot band corners open
     - trial before a88b177
     - routed
     - -0.164
     - -0.22
     - +0.054
     - 0
     - 0
     - 4.608
     - ``routing.rst``
   * - routing, corners open, routes off the tracks
     - trial before a88b177
     - routed
     - +0.065
     - 0
     - +0.064
     - 1 edge, off the tracks
     - 0
     - 4.608
     - ``routing.rst``
   * - routing, snapshot channels at 100 um
     - trial before a88b177
     - global route
     - +0.094 (global routes)
     - 0
     - +0.100
     - 0, tightest 125%
     - not routed
     - 4.608
     - ``routing.rst``
   * - routing, band corners empty
     - a88b177
     - GDS
     - +0.064
     - 0
     - +0.047
     - 0
     - 0
     - 4.721
     - ``routing.rst``
   * - Metal5 straps over the core
     - trial on a88b177
     - floorplan (the grid generator stopped)
     -
     -
     -
     -
     -
     - 4.721
     - ``metal5_straps.rst``
   * - routing with sign-off's parasitics, port buffers, held spares
     - 86f2d44
     - GDS; sign-off slack, electrical and clocks pass
     - +0.034 (sign-off +0.041)
     - 0
     - +0.063 (sign-off +0.050)
     - 0
     - 0
     - 4.721
     - ``routing.rst``
   * - first whole sign-off run
     - layout of a88b177 with later flow changes
     - sign-off
     - -0.390 (sign-off)
     - 
     - +0.028
     - 0
     - 0
     - 4.721
     - ``signoff_first.rst``
   * - second whole sign-off run
     - 86f2d44
     - sign-off, 28 checks pass
     - +0.041 (sign-off)
     - 0
     - +0.050
     - 0
     - 0
     - 4.721
     - ``signoff_second.rst``
   * - placement with the memories' clock lead as ideal latency
     - 90b96fe
     - GDS
     - +0.059 (placement +0.234)
     - 0
     - +0.057
     - 0
     - 0
     - 4.721
     - ``placement.rst``
   * - recorded sign-off run, fresh clone
     - 9a0637a
     - sign-off, 26 checks pass, stopped in DRC and LVS
     - +0.058 (sign-off)
     - 0
     - +0.052
     - 0
     - not reached
     - 4.721
     - ``signoff_third.rst``
   * - spare mix with a BUF4 in every cluster
     - 925cade
     - GDS; sign-off slack, electrical, corners and clocks pass
     - +0.049 (sign-off +0.036; placement -0.036)
     - 0
     - +0.041 (sign-off +0.043)
     - 0
     - 0
     - 4.721
     - ``spare_cells.rst``
   * - third whole sign-off run, make signoff on a fresh clone
     - 25e87ee
     - sign-off, 28 checks pass, record failed on a stale pending row
     - +0.036 (sign-off)
     - 0
     - +0.043
     - 0
     - 0
     - 4.721
     - ``signoff_third.rst``
   * - respin, ECO step on the BUF4-mix base
     - bdcb5ae
     - GDS of the respin; base-layer XOR empty
     - +0.048 (sign-off +0.035)
     - 0
     - +0.042
     - 0
     - 0
     - 4.721
     - ``respin.rst``
   * - respin, recorded sign-off run on a fresh clone
     - fc351b4
     - sign-off, SIGNOFF PASS ifd_eco
     - +0.035 (sign-off)
     - 0
     - +0.042
     - 0
     - 0
     - 4.721
     - ``respin.rst``
   * - release 1.0, one make signoff on a fresh clone, both revisions
     - f11d4b5
     - sign-off, SIGNOFF PASS ifd and SIGNOFF PASS ifd_eco; XOR empty
     - +0.036 and +0.035 (sign-off)
     - 0
     - +0.043 and +0.042
     - 0
     - 0
     - 4.721
     - ``release_1.0.rst``
   * - power estimate of release 1.0's layout at placement, clock tree and final, against sign-off's power run
     - f11d4b5's layout, estimate at bc3dc8e
     - placement, clock tree, final (read only)
     - 
     - 
     - 
     - 
     - 
     - 4.721
     - ``power_estimate.rst``
   * - clock gates with the snapshot's read data gated
     - trial on the gated RTL
     - global route, GRT-0116
     - +0.348 (placed)
     - 0
     - not timed
     - 8
     - not routed
     - 4.693
     - ``clock_gates.rst``
   * - clock gates, one read data gate for each macro
     - trial on the gated RTL
     - global route, GRT-0116
     - +0.361 (placed)
     - 0
     - not timed
     - 13
     - not routed
     - 4.720
     - ``clock_gates.rst``
   * - clock gates without the snapshot's
     - trial on the gated RTL
     - global route, GRT-0116
     - +0.223 (placed)
     - 0
     - not timed
     - 7
     - not routed
     - 4.758
     - ``clock_gates.rst``
   * - clock gates, read data ungated; sign-off power 78.4 mW
     - 5f76a82
     - GDS
     - +0.042
     - 0
     - +0.036
     - 0
     - 0
     - 4.707
     - ``clock_gates.rst``
   * - load start in eight copies, gates not yet merged
     - 60844db
     - GDS
     - +0.024 (own report)
     - 0
     - +0.040
     - 0
     - 0
     - 4.721
     - ``release_1.1_base.rst``
   * - gates merged, tree of buffers alone; sign-off power 82.8 mW, clock 15.5
     - 41b32a9
     - GDS, sign-off slack -0.021
     - -0.021
     - 
     - +0.058
     - 0
     - 0
     - 4.721
     - ``release_1.1_base.rst``
   * - tree of inverters and buffers, margins of release 1.0
     - trial on 41b32a9
     - GDS, sign-off slack -0.017
     - -0.017
     - 
     - +0.066
     - not read
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - the same, global-route margin 0.15 and routed margin 0.05
     - trial on 41b32a9
     - GDS
     - +0.010 (own report)
     - 0
     - +0.080
     - 0
     - 0
     - 4.721
     - ``release_1.1_base.rst``
   * - tree of inverters and buffers, clock-stage margin 0.2; power 78.0 mW, clock 11.2
     - 97ac83b
     - GDS, sign-off slack, clocks, electrical, power
     - +0.027
     - 0
     - +0.067
     - 0
     - 0
     - 4.721
     - ``release_1.1_base.rst``
   * - placement margin 0.05 on 97ac83b
     - trial on 97ac83b
     - GDS
     - -0.101 (own report)
     - -3.052
     - +0.054
     - 0
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - placement margin 0 on 97ac83b
     - trial on 97ac83b
     - global route, GRT-0116
     - not routed
     - 
     - 
     - 4 edges
     - not routed
     - 4.721
     - ``release_1.1_base.rst``
   * - area recovery after placement's repair (``area_attempt3/place_recovery.patch``); 1.027 of 1.0's area
     - trial on 97ac83b
     - GDS
     - -0.039 (own report)
     - -0.360
     - +0.071
     - 0
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - area recovery at placement and the clock stage (``area_attempt3/place_cts_recovery.patch``); 1.024
     - trial on 97ac83b
     - GDS
     - +0.004 (own report)
     - 0
     - +0.064
     - 0
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - the placer's slack-for-area setting (``tools/trials/spend_slack.patch``); 1.018
     - trial on 97ac83b
     - GDS
     - +0.012 (own report)
     - 0
     - +0.063
     - 0
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - release run of a1595f6: ifd PASS, ifd_eco FAIL electrical (fanout 9)
     - a1595f6
     - whole sign-off, both revisions
     - +0.027
     - 0
     - +0.067
     - 0
     - 0
     - 4.721
     - ``release_1.1.rst``
   * - rotation unit without sub-gates; 0.994 of 1.0's area, 27,663 repair buffers
     - 0e11050
     - GDS, respin
     - +0.032 (own report)
     - 0
     - +0.042
     - 0
     - not read
     - 4.721
     - ``release_1.1_base.rst``
   * - release 1.1: ``make signoff`` on a fresh clone, SIGNOFF PASS ifd and ifd_eco (``--release``)
     - f6f2de9
     - whole sign-off, both revisions
     - +0.020
     - 0
     - +0.041
     - 0
     - 0
     - 4.721
     - ``release_1.1.rst``
   * - clk at 5.88 ns, trial RTL (rotation unit and controller before their changes)
     - trial 8b387ec
     - clock tree
     - -0.890
     - -352.6
     - +0.041
     - not routed
     - not routed
     - 4.721
     - ``rotation_5.88.rst``
   * - 5.88 ns: the unit's own step indices, one sum for the double angle step
     - 16cf967
     - clock tree
     - -0.153
     - -11.0
     - +0.100
     - not routed
     - not routed
     - 4.721
     - ``rotation_5.88.rst``
   * - 5.88 ns: one-hot read selects, the excess test's next addresses registered
     - 2ccd691
     - clock tree
     - -0.609
     - -191.4
     - +0.100
     - not routed
     - not routed
     - 4.721
     - ``rotation_5.88.rst``
   * - 5.88 ns: coefficients in radix-4 digits, copies of the y operand
     - 4f6d8d5
     - routed
     - +0.040
     - 0
     - +0.054
     - 0
     - 0
     - 4.721
     - ``rotation_5.88.rst``
   * - trial at clk = 5.88 ns, accumulator side before its fixes
     - trial 8b387ec
     - clock tree, with repair
     - -0.890
     - -352.3
     - +0.041
     - not routed
     - not routed
     - 4.721
     - ``accumulator_5.88.rst``
   * - clk = 5.88 ns, accumulator side fixed but for the lanes' product stage (-0.105)
     - b89fe63
     - clock tree, with repair
     - -0.238
     - -14.9
     - +0.100
     - not routed
     - not routed
     - 4.721
     - ``accumulator_5.88.rst``
   * - memory tie cells shared, 444 for 2,856 pins; four other layouts missed
     - 6df3067
     - GDS; respin with 2 router violations
     - +0.038 (own report)
     - 0
     - +0.063
     - 0
     - 0
     - 4.721
     - ``memory_ties.rst``
   * - 5.88 ns, every fix integrated (trial j2)
     - e6534c1
     - GDS, respin
     - +0.055
     - 0
     - +0.072
     - 0
     - 0
     - 4.721
     - ``speed_grade.rst``
   * - 5.88 ns, capture delay as trunks, BUF8 repeaters (trial j3)
     - 0a3868a
     - GDS
     - +0.033
     - 0
     - +0.071
     - 0
     - 0
     - 4.721
     - ``speed_grade.rst``
   * - first release run of release 1.2, stopped by the machine's memory
     - e6534c1
     - base's whole sign-off run, 12 checks passed
     - 
     - 
     - 
     - 
     - 
     - 4.721
     - ``speed_grade.rst``
   * - respin with the base's tight nets routed first, on j3's base
     - 6ce7c04
     - respin GDS
     - +0.033
     - 0
     - +0.072
     - 0
     - 0
     - 4.721
     - ``speed_grade.rst``
   * - second release run of release 1.2, stopped by the machine's memory
     - af30828
     - base's whole sign-off run, 23 checks passed
     - 
     - 
     - 
     - 
     - 
     - 4.721
     - ``release_1.2.rst``
   * - release 1.2 (``make signoff`` on a fresh clone)
     - 58528fd
     - SIGNOFF PASS ``ifd`` and ``ifd_eco``
     - +0.049 (respin +0.057)
     - 0
     - +0.069
     - 0
     - 0
     - 4.721
     - ``release_1.2.rst``
   * - rotation unit partition, first layout
     - 7910126
     - routed repair and fill
     - +0.031
     - 0.000
     - +0.108
     - 0
     - 0
     - 0.838
     - ``rotation_unit_first.rst``
   * - two-unit top, first floorplan and global placement on the partition's floorplan abstract
     - 0061352
     - global placement, with a probe global route
     - 
     - 
     - 
     - 12.3% of the die above capacity
     - 
     - 6.071
     - ``floorplan_2.0.rst``
   * - partition boundary (H1) on the one-unit layout, RTL not on main
     - e3ec01c
     - routed repair, route check failed
     - -0.040
     - -0.686
     - +0.071
     - 0
     - 
     - 4.721
     - ``boundary_one_unit.rst``
   * - two-unit top, global placement legalized, probe global route
     - 5a4295b
     - global placement, with a probe global route
     - 
     - 
     - 
     - 3 congested cells, 11.4% of the die above capacity
     - 
     - 6.071
     - ``floorplan_2.0.rst``
   * - flat timing, synthesized top with both partition instances, ideal wires and clocks
     - 00561ed (partition of b727782)
     - synthesis (top), routed (partition)
     - -0.040
     -
     - -0.821
     -
     -
     - 6.071
     - ``flat_timing_2.0.rst``
   * - flat timing, top at its clock tree with placement estimates, both instances
     - c7c4603 (top of a0f867f)
     - clock tree (top), routed (partition)
     - +0.034
     -
     - +0.087
     -
     -
     - 6.071
     - ``flat_timing_2.0.rst``
   * - derivative's power budget: the partition's sign-off power (12.15 mW) and the estimate of the top's clock-tree trial against release 1.2's
     - c8d6cc7
     - sign-off power check of the partition's routed layout
     - 
     - 
     - 
     - 
     - 
     - 0.838
     - ``power_budget_2.0.rst``
   * - rotation unit partition, whole sign-off run (first layout)
     - b727782 and this run's GDS, sources and record
     - SIGNOFF OPEN (mutants open)
     - +0.045
     - 0
     - +0.107
     - 0
     - 0
     - 0.838
     - ``rotation_unit_signoff.rst``
   * - rotation unit partition with pin registers, whole sign-off run
     - 6f3ec1b
     - SIGNOFF FAIL (the mutants' pending row is stale, all else passes)
     - +0.097
     - 0
     - +0.100
     - 0
     - 0
     - 0.838
     - ``rotation_unit_signoff.rst``
   * - rotation unit partition respin, whole sign-off run
     - 169e33c
     - SIGNOFF PASS ``ifd_rotation_unit_eco``
     - +0.097
     - 0
     - +0.100
     - 0
     - 0
     - 0.838
     - ``rotation_unit_signoff.rst``
   * - two-unit top, try 1: placement density 0.68, as drawn
     - 536a4ef (merged into the top's branch)
     - global route (stops on overflow)
     - +0.215 (clock tree)
     - 0
     - +0.100
     - 1,920
     - not routed
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, try 2: density 0.60, upper partition a halo below the core edge
     - d563728
     - final
     - -1.947
     - -365.2
     - +0.068
     - 2
     - 0
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, try 3: die 117 and 227 um taller (scratch settings, not committed)
     - d43bf82
     - detailed route, not converged
     - -1.104 and -0.718 (global route, repaired)
     - 
     - 
     - 631 and 11
     - 988 and 105
     - 6.393 and 6.694
     - ``top_layout_2.0.rst``
   * - sweep count 5 for spread carriers: model, cases and bench at 1, 2 and 4 units
     - 70e4f0b
     - bench (RTL), no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``sweeps_5.rst``
   * - repaired loader and five sweeps: one-unit base and respin, flow's own reports
     - e43eba7
     - final, respin ECO
     - +0.043
     - 0
     - +0.059
     - 0
     - 0
     - 4.721
     - ``overrun_load_race.rst``
   * - repaired RTL, record run (``make signoff-record``), base and respin
     - e43eba7 (record committed in 99829c5)
     - sign-off, 10 recording checks each
     - +0.068
     - 0
     - +0.057
     - 0
     - 0
     - 4.721
     - ``overrun_load_race.rst``
   * - two-unit top on the repaired RTL, CI's build
     - e43eba7
     - global route
     - -2.092 (placement), -1.398 (clock tree), -2.596 (global route, repaired)
     - -198.6 (placement)
     - -0.466 (global route)
     - 52,438
     - 
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, read path trials: pin orders, density, lane fences and blockages, 4 select copies and gate groups, report head fence (scratch, not committed)
     - afc79e8 and scratch settings
     - global route (one detailed route stopped at 1,318 violations)
     - -3.219 to -0.372 (global route, repaired)
     - 
     - -0.785 to +0.072
     - 1 to 44,975
     - 
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, 8 bit groups in the store, no lead on the partitions' pins, channel under unit 0 blocked
     - 1512e31
     - routed stage, flat timing, spares, GDS
     - +0.027 (placement +0.186, clock tree -0.010, global route +0.129)
     - 0
     - +0.061
     - 0
     - 0
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, estimate and route trials T1 to T8: a delayed report FIFO branch, no Metal1 tracks for global routes, signals on Metal2 to Metal5, fitted wire estimates (scratch, not committed)
     - 1512e31 and scratch settings
     - routed stage (T5 stopped in detailed route)
     - -1.125 to +0.050 (routed, repaired)
     - 
     - +0.033 to +0.079
     - 0
     - 0 (T5: 5)
     - 6.071
     - ``top_layout_2.0.rst``
   * - two-unit top, fitted wire estimates, port budgets after extraction, routed repair margin 0.1 ns
     - df3bec6
     - routed stage, flat timing, spares, GDS, sign-off's slack (+0.065)
     - +0.119 (placement +0.286, clock tree +0.293, global route -0.594)
     - 0
     - +0.079
     - 0
     - 0
     - 6.071
     - ``top_layout_2.0.rst``
   * - release 1.3 (``make signoff``), base and respin
     - 4252989
     - sign-off, SIGNOFF PASS in both revisions
     - +0.068 (respin +0.046)
     - 0
     - +0.057
     - 0
     - 0
     - 4.721
     - ``release_1.3.rst``
