Release 1.2
===========

Release 1.2 is commit 58528fd, the 170 MHz grade: ``clk`` at 5.88 ns in
``func``, with release 1.1's function, limits, outline, memories and
respin. At that commit one ``make signoff``, on a fresh clone with
``build/`` linked to an empty folder, the lock beside the clone as CI has
it, and no file edited by hand, built both revisions from RTL to GDS and
signed both off with the release bars (``--release``): ``SIGNOFF PASS
ifd`` (30 checks) and ``SIGNOFF PASS ifd_eco`` (31 checks). The
command ran from 06:24 to 08:31 UTC on 2026-12-24 (2 hours 6 minutes),
with no sign-off run of other work beside it. Beside its first 30 minutes ran a
CI run on another clean clone of the same commit, and, on the working
checkout, the power estimate for the table below. Later commits add
records and documents only; the RTL, constraints, flow, tools and
sign-off configurations are those of 58528fd.

What changed from release 1.1, and why, is in ``speed_grade.rst`` (the
path classes, the memory lead, the report FIFO, the period settings, the
respin's routing and its proof's hints), ``rotation_5.88.rst``,
``accumulator_5.88.rst`` and ``memory_ties.rst``.

Earlier release runs
--------------------

Two earlier ``make signoff`` runs on fresh clones were stopped by the
kernel for lack of memory, and neither reached a verdict:

- At e6534c1 (the code of trial j2) the base's record run and twelve
  checks of its whole run passed; beside them ran the background
  extra-rule DRC and three equivalence runs of other work.
- At af30828, with the machine to itself, the base's record run passed,
  and its whole run passed 23 checks, among them ``lock`` (3 of 3 items,
  compared with the lock beside the clone), bench, coverage, mutants,
  equiv, crossings, slack, corners and power, before the kernel stopped
  the sign-off command (11.4 GB) in its DRC and LVS steps. Beside it ran
  the base's extra-rule DRC (``signoff run --only drc``, 18 GB in five
  processes), which ``make signoff`` then started in the background.

``make signoff`` now runs the two extra-rule DRC runs side by side after
both whole runs have ended (58528fd). The layout of af30828 and 58528fd is
the same: only the Makefile's ``signoff`` recipe changed between them.

What ran
--------

In order, as the Makefile's ``signoff`` target calls them:

#. ``make gds equiv equiv-layout power-check``: synthesis (122,238 cells,
   14,183 registers), floorplan, scan, placement, spares, stitching, clock
   tree, global and detailed routing, the routed ECO stage and the GDS,
   in about 6 minutes of layout (clock tree 103 s, detailed route 80 s);
   both equivalence proofs, RTL against synthesis and synthesis against
   the final netlist, EQUIVALENT; the supply sources, 382 VDD and 357 VSS
   points, equal to the routed layout's. The final DEFs of both revisions
   are byte for byte those of the working build from which the hand-off
   views, the layout picture and the path classes below were made.
#. ``make check stage-check route-check spares xcheck bench-acc-ctrl
   area-check``: floorplan and placement check 106 passed, 0 failed
   (starting utilization 61.6%, placed 68.9%); placement +0.245 ns, clock
   stage +0.258 ns, routed +0.033 ns and hold +0.071 ns at 5.88 ns in the
   layout's own reports, the least memory lead 0.839 ns after the clock
   stage and 0.881 ns routed; 3,619 spare cells in 329 clusters (2.37% of
   152,667 instances), every cell within 122.9 um of a cluster; ``XCHECK
   PASS``; ``BENCH PASS 6 windows``; routed standard-cell area 1.0012 of
   release 1.1's, at most 1.05.
#. ``make scan-sim`` on the final netlist: ``SCAN CHAINS PASS`` and
   ``SCAN SHIFT PASS: 16 chains, 1263 cycles``.
#. ``signoff run signoff/ifd.toml --only
   design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
   --record``: ``SIGNOFF PARTIAL``, 10 passed, the base's rows of
   ``runs/signoff.csv`` written.
#. ``signoff run signoff/ifd.toml --release``: ``SIGNOFF PASS ifd``, 30
   checks with ``lock`` among them, 22 minutes (DRC 1,287 s).
#. ``make eco eco-check eco-power-check``: the patches applied to a copy,
   its synthesis and the ECO step on the base's final database, with the
   base's 57,979 tight nets routed first; the respin's routed setup
   +0.033 ns and hold +0.072 ns in its own report; 276,685 instances
   against the base's 276,685, 0 changed; 58 nets rewired and 71
   neighbours with new wires; the supply sources equal to the base's.
#. The respin's record run and ``signoff run signoff/ifd_eco.toml
   --release``: ``SIGNOFF PARTIAL`` with 10 passed and the respin's rows
   written, then ``SIGNOFF PASS ifd_eco``, 31 checks with ``lock`` and
   ``frozen`` among them, 26 minutes (DRC 1,530 s).
#. ``make eco-xor eco-map eco-spares eco-bench eco-xcheck eco-scan-sim``:
   the XOR of the 17 base layers from Activ to Cont, 0 failed, with equal
   shape counts; the spare map, 6 gates for the rotation skip (3 of them
   BUF4) and 19 for the overflow flag (7 of them BUF4), on 25 spare
   cells; the spare
   check, whose 38 inputs off their ties are exactly those of the used
   spares; the respin's bench in the simulator, 12 passed, 0 failed;
   ``XCHECK PASS``; ``SCAN SHIFT PASS: 16 chains, 1263 cycles``.
#. The drc check alone, without ``--release``, on both GDS side by side
   (the kit's extra rules): ``PASS  drc  3 of 3 items passed`` in each revision, 862 KLayout rules run and no marker, 2,682 s and 2,681 s.
#. ``make eco-equiv``: the patched RTL against its synthesis, and that synthesis against the respin's final netlist with the hints that pair ``u_regs.status_overflow_q$_SDFF_PP0_`` with ``spare_116_flop_0``, both EQUIVALENT (the second in 5 s).
   ``make signoff`` ended with exit 0.

At a release, on a block of over 10,000 cells, the sign-off command's DRC
in the whole run runs the kit's main rules (590) and leaves out its extra
rules; the report says so, and step 9 runs them. The lock check compared
the configuration with the lock beside the clone and passed (3 of 3 items
for the base, 2 of 2 for the respin), where release 1.1's run had printed
N/A.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, base ``ifd``
     - release 1.2, base ``ifd``
     - release 1.2, respin ``ifd_eco``
   * - period of ``clk`` in ``func``
     - 6.45 ns
     - 5.88 ns
     - 5.88 ns
   * - setup slack, slow corner (typical, fast)
     - +0.020 ns (+1.142, +1.732)
     - +0.049 ns (+1.156, +1.511)
     - +0.057 ns (+1.156, +1.511)
   * - hold slack, fast corner (slow)
     - +0.041 ns (+0.184)
     - +0.069 ns (+0.198)
     - +0.069 ns (+0.197)
   * - power, workload, typical corner (goal at most 92)
     - 79.1 mW
     - 88.1 mW
     - 88.1 mW
   * - clock power (goal at most 14.5)
     - 11.3 mW
     - 14.31 mW
     - 14.31 mW
   * - sequential, combinational, macros
     - 20.8, 14.7, 32.3 mW
     - 22.4, 16.0, 35.4 mW
     - 22.4, 16.0, 35.4 mW
   * - static IR drop, VDD and VSS
     - 0.188% (2.26 mV) and 0.077%
     - 0.157% (1.89 mV) and 0.121%
     - 0.157% (1.89 mV) and 0.121%
   * - clock skew, port skew, clock slew
     - 0.440 ns, 0.108 ns, 66 ps
     - 1.247 ns, 0.114 ns, 115 ps
     - 1.244 ns, 0.114 ns, 115 ps
   * - line and branch coverage
     - 99.2% and 97.6%
     - 99.3% and 97.8%
     - 99.3% and 97.8% of the patched RTL
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC markers, LVS faults
     - 0, 0 (282,751 instances)
     - 0, 0 (276,685 instances, 153,691 nets, 383 ports compared)
     - 0, 0 (the same counts); frozen: 0 changes in each of 7 keys
   * - cells after synthesis
     - 126,508
     - 122,238
     - 122,193 (the patched RTL)
   * - routed standard-cell area, repair buffers (``make area``)
     - 2,231,220 um2, 27,663
     - 2,233,989 um2 (1.0012 of 1.1's), 31,268
     - unchanged, no cell added

The clock skew is the spread of all register clock pins. It grew by
design: where no tap of the tree gives a memory its lead of 0.7 ns, the
registers that capture its reads take their clock through buffers of
their own (``speed_grade.rst``, memory lead), which puts their arrival up
to 1.17 ns above the mean. The port registers' skew, which the
specification limits, is 0.114 ns.

Path classes before and after
-----------------------------

Before: release 1.1's routed layout at 5.88 ns (``speed_grade.rst``).
After: release 1.2's routed layout, the same final database as the
release run's, at 5.88 ns, where ``make path-classes`` finds no failing
endpoint (worst +0.033 ns in the layout's own extraction), and at 5.68
ns, which lists every class within 0.2 ns of failing at 5.88 ns. Every
path in these classes is a single-cycle path of ``clk``, so its slack at
5.88 ns is that at 5.68 ns plus 0.2 ns; a class that does not appear at
5.68 ns has more than +0.2 ns.

.. list-table::
   :header-rows: 1

   * - path class
     - from
     - to
     - release 1.1: endpoints, worst (ns)
     - release 1.2: endpoints within 0.2 ns, worst (ns)
   * - register to register
     - ``u_jacobi.u_ctrl``
     - ``u_jacobi.gen_unit[*]``
     - 198, -0.538
     - 5, +0.089
   * - register to register
     - ``u_jacobi.gen_unit[*]``
     - ``u_jacobi.gen_unit[*]``
     - 410, -0.529
     - 166, +0.057
   * - register to register
     - ``u_jacobi.gen_unit[*]``
     - ``u_jacobi.u_store``
     - 46, -0.526
     - 2, +0.150
   * - register to register
     - ``u_ingest``
     - ``g_lane[*]``
     - 86, -0.515
     - 0, above +0.2
   * - input port
     - ``rpt_ready``
     - ``u_report_fifo``
     - 80, -0.513
     - 0, above +0.2 (+0.510 in the final report)
   * - memory read
     - ``g_lane[*]``
     - ``g_lane[*]``
     - 90, -0.510
     - 0, above +0.2
   * - register to register
     - ``g_lane[*]``
     - ``g_lane[*]``
     - 51, -0.509
     - 49, +0.060
   * - register to register
     - ``u_jacobi.u_store``
     - ``u_jacobi.u_store``
     - 420, -0.506
     - 0, above +0.2
   * - register to register
     - ``u_jacobi.u_store``
     - ``u_excess``
     - 62, -0.500
     - 35, +0.039
   * - register to register
     - ``u_excess``
     - ``u_excess``
     - 25, -0.463
     - 7, +0.104
   * - register to register
     - ``u_core_reset_sync``
     - ``u_snapshot``
     - 12, -0.456
     - 0, above +0.2
   * - register to register
     - ``u_snapshot``
     - ``u_snapshot``
     - 54, -0.399
     - 31, +0.033
   * - memory read
     - ``u_snapshot``
     - ``u_snapshot``
     - 23, -0.345
     - 0, above +0.2
   * - register to register
     - ``u_jacobi.u_ctrl``
     - ``u_jacobi.u_store``
     - 84, -0.286
     - 1, +0.189
   * - register to register
     - ``u_ingest``
     - ``u_acc_ctrl``
     - 26, -0.248
     - 0, above +0.2
   * - three more classes
     -
     -
     - 4, -0.006
     - 0, above +0.2
   * - register to register (new within 0.2 ns)
     - ``u_jacobi.u_ctrl``
     - ``u_jacobi.u_ctrl``
     - none failing
     - 2, +0.078

Release 1.1 failed 1,671 endpoints at 5.88 ns by up to 0.538 ns; release
1.2 meets all of them, with 298 endpoints within 0.2 ns. The memory
reads, the path from ``rpt_ready`` and the reset synchronizer's fan-out
left the list, as the memory lead, the report FIFO's head and the reset
branches were meant to do; the rotation unit, the lanes and the excess
test's feed from the matrix store hold the tightest paths now.

Power by class and unit
-----------------------

Sign-off's power of release 1.2's base, split by the classes and units
that the power estimate gives each instance of the final stage
(``scripts/power_table.py``), from the release run's instance list and
the estimate on the working build, whose final DEF is byte for byte the
release run's::

    make power-estimate STAGE=6_4_final POWER_DIR=build/ifd/power_table
    python3 scripts/power_table.py \
        "release 1.2=build/ifd/power_table/power_6_4_final.tsv,RUN/signoff/power/instances.tsv"

with ``RUN`` the release clone's build folder. Release 1.1's column is
copied from ``release_1.1.rst``, whose run made it; release 1.1's
instance list is no longer on the machine. Each unit includes its
memories.

.. list-table:: Power by cell class
   :header-rows: 1

   * - class
     - release 1.1 (mW, 6.45 ns)
     - release 1.2 (mW, 5.88 ns)
   * - memories
     - 32.31
     - 35.38
   * - flops, gated
     - 15.06
     - 15.64
   * - flops, ungated
     - 3.50
     - 4.33
   * - clock gates
     - 0.16
     - 0.18
   * - clock tree
     - 11.11
     - 14.12
   * - repair buffers
     - 5.20
     - 5.28
   * - other logic
     - 9.45
     - 10.69
   * - spare cells
     - 2.26
     - 2.47
   * - fill and antenna cells
     - 0.00
     - 0.00
   * - total
     - 79.05
     - 88.10

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - g_lane[0]
     - 11.24
     - 12.51
   * - g_lane[1]
     - 10.95
     - 12.54
   * - g_lane[2]
     - 11.21
     - 12.58
   * - g_lane[3]
     - 11.42
     - 12.88
   * - u_acc_ctrl
     - 0.69
     - 0.82
   * - u_core_reset_sync
     - 0.01
     - 0.02
   * - u_excess
     - 0.83
     - 0.35
   * - u_ingest
     - 4.82
     - 3.20
   * - u_jacobi
     - 10.82
     - 12.72
   * - u_reg_port
     - 0.15
     - 0.15
   * - u_reg_reset_sync
     - 0.00
     - 0.00
   * - u_regs
     - 0.07
     - 0.08
   * - u_report_fifo
     - 0.04
     - 0.04
   * - u_snapshot
     - 3.42
     - 3.60
   * - (clock tree)
     - 11.11
     - 14.12
   * - (spare cells)
     - 2.26
     - 2.47
   * - total
     - 79.05
     - 88.10

The workload is the same bench run, 341,913 ``clk`` cycles in 2.01 ms
at 5.88 ns against 2.21 ms at 6.45 ns, so most power scales with the
clock (6.45 / 5.88 = 1.097). The clock tree grew most, from 11.1 to 14.1
mW, with the memory taps, their repeaters and the capture trunks; the
lanes grew with their registered samples, and the ingest and the excess
test fell.

Area by stage, class and unit
-----------------------------

``make area`` in the release run; ``area_1.1.csv`` and ``area_1.2.csv``
hold the rows, by stage, class and unit, and ``python3
scripts/area_table.py --max-area-ratio 1.05 --key area runs/area_1.1.csv
runs/area_1.2.csv`` prints them side by side. Standard cells leave out
fill, decap, antenna and tap cells and the macros.

.. list-table:: Standard-cell area and repair buffers by stage
   :header-rows: 1

   * - stage
     - release 1.1 (um2, repair buffers)
     - release 1.2 (um2, repair buffers)
   * - synthesis
     - 1,771,264
     - 1,742,098
   * - placement
     - 2,197,449, 26,173
     - 2,176,563, 28,997
   * - clock stage
     - 2,226,848, 27,426
     - 2,262,597, 32,318
   * - global route
     - 2,230,368, 27,650
     - 2,233,546, 31,262
   * - routed
     - 2,231,220, 27,663
     - 2,233,989 (1.0012), 31,268

.. list-table:: Routed layout by class
   :header-rows: 1

   * - class
     - release 1.1 (cells, um2)
     - release 1.2 (cells, um2)
   * - logic from synthesis
     - 90,833, 869,767
     - 91,816, 901,590
   * - logic rebuilt by the repair
     - 13,432, 129,964
     - 6,609, 68,552
   * - flops
     - 13,948, 886,617
     - 14,183, 901,730
   * - clock gates
     - 56, 1,727
     - 60, 1,851
   * - clock tree
     - 2,931, 45,453
     - 2,971, 53,048
   * - port buffers
     - 367, 4,356
     - 367, 4,177
   * - repair buffers
     - 27,663, 209,126
     - 31,268, 236,531
   * - tie cells
     - 2,858, 20,742
     - 446, 3,237
   * - spare cells and their ties
     - 4,950, 63,468
     - 4,935, 63,275
   * - standard cells
     - 157,038, 2,231,220
     - 152,655, 2,233,989

.. list-table:: Routed layout by unit
   :header-rows: 1

   * - unit
     - release 1.1 (um2, repair buffers)
     - release 1.2 (um2, repair buffers)
   * - rotation unit (``u_jacobi.gen_unit[0].u_unit``)
     - 676,445, 9,219
     - 665,241, 10,617
   * - matrix store (``u_jacobi.u_store``)
     - 671,644, 9,638
     - 687,805, 10,843
   * - snapshot buffer
     - 185,254, 2,674
     - 176,122, 2,839
   * - excess test
     - 131,608, 1,382
     - 131,482, 1,473
   * - report FIFO
     - 85,627, 806
     - 89,160, 1,032
   * - ingest
     - 75,131, 805
     - 78,774, 1,047
   * - spare clusters (``block``)
     - 63,468, 0
     - 63,275, 0
   * - four accumulator lanes
     - 227,511, 2,230
     - 223,175, 2,330
   * - register block, port and accumulator control
     - 94,915, 777
     - 95,831, 814
   * - Jacobi control and the rest
     - 19,619, 132
     - 23,125, 273

The 5.88 ns layout costs 0.1% more standard-cell area than release 1.1's
at 6.45 ns: 3,605 more repair buffers (27,400 um2) and a larger clock
tree (7,600 um2), against 2,412 fewer tie cells (17,500 um2) and less
logic rebuilt by the repair.

Findings from release 1.1
-------------------------

a. Lock: the release ran from a fresh clone with the lock beside it; the
   lock check compared and passed in both revisions.
b. Extra DRC rules: run on release 1.1's layouts (``release_1.1.rst``, 862
   rules, 0 markers in each revision) and in step 9 above on release
   1.2's.
c. Mutant survivors: not settled. ``make mutant-proofs`` found no answer
   within its budget for release 1.1's survivors 27 and 109, nor for
   release 1.2's one survivor, 32 (``row_x_q``'s reset value, 1,639 s);
   its control patch fails as not equivalent (174 s). The verification
   notes argue each equivalent and say that none was proved or killed.
d. Tie cells: the memories' constant pins share 446 tie cells where there
   were 2,858, at most 8 pins within 20 um (``memory_ties.rst``).

Base, report excerpt
--------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 217 s
    PASS  crossings    5 of 5 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  macros       11 of 11 items passed, 318 s
    PASS  parasitics   3 of 3 items passed, 350 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  slack        30 of 30 items passed, 378 s
    PASS  corners      12 of 12 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  constrained  19 of 19 items passed, 637 s
    PASS  exceptions   3 of 3 items passed, 638 s
    PASS  clocks       16 of 16 items passed, 638 s
    PASS  sdc          21 of 21 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  power        4 of 4 items passed, 774 s
    PASS  routing      6 of 6 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  lvs          11 of 11 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 1287 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_vector_cycles=9 bench_channel_cycles=4993 bench_channel_cycles_ports=4999 bench_rotation_units=1 bench_cycles=3.4191e+05 synth_cells=1.2223e+05 die_area_um2=4.721e+06 core_area_um2=4.5915e+06 cell_area_um2=2.234e+06 wire_length_um=9.225e+06 power_mw=88.099 period_ns=5.88 setup_slack_ns=0.048605 hold_slack_ns=0.069343 timed_endpoints=59112 exceptions=16 excepted_endpoints=280 max_delays_ns=8.88 decomposition_work=4993
    SIGNOFF PASS ifd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Respin, report excerpt
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  antenna      1 of 1 items passed, 183 s
    PASS  crossings    5 of 5 items passed, 271 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   19 of 19 items passed, 364 s
    PASS  corners      12 of 12 items passed, 370 s
    PASS  slack        30 of 30 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  constrained  19 of 19 items passed, 718 s
    PASS  clocks       16 of 16 items passed, 718 s
    PASS  exceptions   3 of 3 items passed, 718 s
    PASS  sdc          21 of 21 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  frozen       7 of 7 items passed, 736 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  power        4 of 4 items passed, 966 s
    PASS  routing      6 of 6 items passed, 1110 s
    PASS  rtl          7 of 7 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1349 s
    PASS  lvs          11 of 11 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1530 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_vector_cycles=9 bench_channel_cycles=4993 bench_channel_cycles_ports=4999 bench_rotation_units=1 bench_cycles=3.4191e+05 synth_cells=1.2218e+05 die_area_um2=4.721e+06 core_area_um2=4.5915e+06 cell_area_um2=2.234e+06 wire_length_um=9.2322e+06 power_mw=88.104 period_ns=5.88 setup_slack_ns=0.056801 hold_slack_ns=0.069418 timed_endpoints=59114 exceptions=16 excepted_endpoints=280 max_delays_ns=8.88 decomposition_work=4993
    SIGNOFF PASS ifd_eco: 31 passed; not applicable: rebuilt, levels, faults
