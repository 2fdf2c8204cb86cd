Release 1.1
===========

Release 1.1 is commit f6f2de9. At that commit one ``make signoff``, on a
fresh clone with ``build/`` linked to an empty folder and no file edited
by hand, built both revisions from RTL to GDS and signed both off with
the release bars (``--release``): ``SIGNOFF PASS ifd`` and ``SIGNOFF PASS
ifd_eco``. The command ran from 19:53 to 21:22 UTC on 2026-12-23 (1 hour 29
minutes), with no other sign-off run beside it; beside it ran only the
project's power estimate, a rebuild of the release 1.0 layout for the
power table below, and the layout picture. Later commits
add records and documents only; the RTL, constraints, flow and sign-off
configurations are those of f6f2de9.

What changed from release 1.0, and why, is in ``clock_gates.rst`` and
``release_1.1_base.rst``. The area goal of target 4 stays open after
three attempts (below, and ``signoff/pending``).

An earlier release run
----------------------

The same command ran first at a1595f6, on the base of 97ac83b. It gave
``SIGNOFF PASS ifd`` (29 checks, with ``--release``), and ``SIGNOFF FAIL
ifd_eco`` on one check:

::

    FAIL  electrical   13 of 19 items passed, 311 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst g_lane[0].u_lane.ovf_im_q$_SDFF_PP0_/Q 9 (at most 8)

The respin's overflow flag taps each lane's overflow register, and on
that base ``g_lane[0].u_lane.ovf_im_q`` already drove 8 loads. The
earlier ``--only power,slack`` runs of the respin had not run the
electrical check. The ECO script now refuses a tap that takes a rewired
net over the fanout limit (f7eb588); ``make eco`` on the 97ac83b base
stops with that net named. Before the command ran again, the rotation
unit's three sub-gates were removed for area (0e11050), so the release is
the later run, on a new base. A first try of that run stopped at once:
``--record`` and ``--release`` may not share a run, so ``make signoff``
now renews the record in a run of its own (``--only`` the checks that give
the recorded figures) and then runs the whole command with ``--release``
(a1595f6).

What ran
--------

In order, as the Makefile's ``signoff`` target calls them:

#. ``make gds equiv equiv-layout power-check``: synthesis, floorplan,
   scan, placement, spares, stitching, clock tree, global and detailed
   routing, the routed ECO stage and the GDS, in 8 minutes (clock tree
   177 s, detailed route 114 s); both equivalence proofs, RTL against
   synthesis and synthesis against the final netlist, EQUIVALENT; the
   supply sources, 382 VDD and 357 VSS points, equal to the routed
   layout's. The final DEF is byte for byte the one of the working build
   of 0e11050.
#. ``make check stage-check route-check spares xcheck bench-acc-ctrl
   area-check``: floorplan and placement check 106 passed, 0 failed;
   placement +0.237 ns, clock stage +0.198 ns, routed +0.032 ns and hold
   +0.042 ns in the layout's own reports; 3,630 spare cells in 330
   clusters (2.31% of 157,051 instances), every cell within 124.1 um of a
   cluster; ``XCHECK PASS``; ``BENCH PASS 6 windows``; the area check
   open on ``area`` as listed (0.9943 of release 1.0), and the repair
   buffers passing (27,663 against 29,329).
#. ``make scan-sim`` on the final netlist: ``SCAN CHAINS PASS`` and
   ``SCAN SHIFT PASS: 16 chains, 1247 cycles``.
#. ``signoff run signoff/ifd.toml --only
   design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions
   --record``: ``SIGNOFF PARTIAL``, 10 passed, the base's rows of
   ``runs/signoff.csv`` written.
#. ``signoff run signoff/ifd.toml --release``: ``SIGNOFF PASS ifd``, 29
   checks, 23 minutes (DRC 1,378 s).
#. ``make eco eco-check eco-power-check``: the patches applied to a copy, its synthesis and the ECO step on the
   base's final database, with every rewired net within the fanout limit;
   the respin's routed setup +0.032 ns and hold +0.043 ns in its own
   report; 282,751 instances against the base's 282,751, 0 changed; 62
   nets rewired; the supply sources equal to the base's.
#. The respin's record run and ``signoff run signoff/ifd_eco.toml
   --release``: ``SIGNOFF PARTIAL`` with 10 passed and
   the respin's rows written, then ``SIGNOFF PASS ifd_eco``, 30 checks, 29
   minutes (DRC 1,694 s).
#. ``make eco-xor eco-map eco-spares eco-equiv eco-bench eco-xcheck
   eco-scan-sim``: the XOR of the 17 base layers from Activ
   to Cont, 0 failed, with equal shape counts; the spare map, 3 gates for
   the rotation skip and 24 for the overflow flag (12 of them BUF4), on 27
   spare cells; the spare check, whose 40 inputs off their ties are
   exactly those of the used spares; both equivalence proofs, patched RTL
   against its synthesis and that synthesis against the respin's final
   netlist, EQUIVALENT; the respin's bench in the simulator, 12 passed, 0
   failed; ``XCHECK PASS``; ``SCAN SHIFT PASS: 16 chains, 1247 cycles``.
   ``make signoff`` ended with exit 0.

At a release, on a block of over 10,000 cells, the sign-off command's DRC
runs the kit's main rules and leaves out its extra rules; the report says
so, and release 1.0, run without ``--release``, had them too. The lock
check had nothing to compare in a fresh clone; ``signoff lock`` in the
working checkout gives ``LOCK PASS``.

The extra rules were run later on release 1.1's own layouts, rebuilt from
9fa8729 (the same RTL and flow as f6f2de9, routed setup +0.032 ns as in
the release run) by ``make gds`` and ``make eco``, with the drc check
alone and without ``--release`` (``signoff run signoff/ifd.toml --only
drc``, and the same for ``ifd_eco``):

.. code-block:: text

    ifd      PASS  drc          3 of 3 items passed, 3705 s
             deck: ran 862 KLayout rules, markers in .../drc
    ifd_eco  PASS  drc          3 of 3 items passed, 3571 s
             deck: ran 862 KLayout rules, markers in .../drc

Both revisions have no marker with the extra rules. From release 1.2 on,
``make signoff`` runs this check on both revisions beside the release
runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, base
     - release 1.1, base ``ifd``
     - release 1.1, respin ``ifd_eco``
   * - setup slack, slow corner (typical, fast)
     - +0.036 ns (+1.158, +1.713)
     - +0.020 ns (+1.142, +1.732)
     - +0.024 ns (+1.141, +1.731)
   * - hold slack, fast corner (slow)
     - +0.043 ns (+0.115)
     - +0.041 ns (+0.184)
     - +0.042 ns (+0.184)
   * - power, workload at 6.45 ns, typical corner (goal at most 92)
     - 100.1 mW
     - 79.1 mW
     - 79.1 mW
   * - clock power (goal at most 14.5)
     - 16.5 mW
     - 11.3 mW
     - 11.3 mW
   * - sequential, combinational, macros
     - 31.6, 17.6, 34.4 mW
     - 20.8, 14.7, 32.3 mW
     - 20.8, 14.7, 32.3 mW
   * - static IR drop, VDD and VSS
     - 0.188% and 0.098%
     - 0.188% (2.26 mV) and 0.077%
     - 0.188% (2.26 mV) and 0.077%
   * - clock skew, port skew, clock slew
     -
     - 0.440 ns, 0.108 ns, 66 ps
     - 0.436 ns, 0.106 ns, 66 ps
   * - line and branch coverage
     - 99.2% and 98.4%
     - 99.2% and 97.6%
     - 99.2% and 97.6% of the patched RTL
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0 (282,751 instances, 158,074 nets, 383 ports compared)
     - 0, 0 (the same counts); frozen: 0 changes in each of 7 keys
   * - cells after synthesis
     - 125,942
     - 126,508
     - 126,116 (the patched RTL)
   * - routed standard-cell area, repair buffers (``make area``)
     - 2,243,930 um2, 29,329
     - 2,231,220 um2 (0.994), 27,663
     - unchanged, no cell added

Power by class and unit
-----------------------

Sign-off's power of each base, split by the classes and units that the
power estimate gives each instance of the final stage
(``scripts/power_table.py``). Release 1.0's instance list is from a
``signoff run --only power`` of its layout, and its classes from the
estimate on that layout rebuilt at f11d4b5 (the final DEF byte for byte
release 1.0's); release 1.1's are from the release run above and the
estimate on its build. The command was::

    python3 scripts/power_table.py "release 1.0=PE10/power_6_4_final.tsv,SO10/power/instances.tsv" \
        "release 1.1=PE11/power_6_4_final.tsv,build/signoff/power/instances.tsv"

with ``PE10`` and ``PE11`` the folders of ``make power-estimate
STAGE=6_4_final`` on each build, and ``SO10`` the 1.0 power run. Each
unit includes its memories. The tables below are its output:

.. list-table:: Power by cell class
   :header-rows: 1

   * - class
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - memories
     - 34.40
     - 32.31
   * - flops, gated
     - 13.12
     - 15.06
   * - flops, ungated
     - 16.22
     - 3.50
   * - clock gates
     - 0.13
     - 0.16
   * - clock tree
     - 16.39
     - 11.11
   * - repair buffers
     - 8.04
     - 5.20
   * - other logic
     - 9.54
     - 9.45
   * - spare cells
     - 2.27
     - 2.26
   * - fill and antenna cells
     - 0.00
     - 0.00
   * - total
     - 100.12
     - 79.05

.. list-table:: Power by unit
   :header-rows: 1

   * - unit
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - g_lane[0]
     - 11.13
     - 11.24
   * - g_lane[1]
     - 10.99
     - 10.95
   * - g_lane[2]
     - 11.17
     - 11.21
   * - g_lane[3]
     - 11.32
     - 11.42
   * - u_acc_ctrl
     - 2.42
     - 0.69
   * - u_core_reset_sync
     - 0.01
     - 0.01
   * - u_excess
     - 0.86
     - 0.83
   * - u_ingest
     - 6.26
     - 4.82
   * - u_jacobi
     - 10.77
     - 10.82
   * - u_reg_port
     - 0.15
     - 0.15
   * - u_reg_reset_sync
     - 0.00
     - 0.00
   * - u_regs
     - 0.90
     - 0.07
   * - u_report_fifo
     - 0.04
     - 0.04
   * - u_snapshot
     - 15.43
     - 3.42
   * - (clock tree)
     - 16.39
     - 11.11
   * - (fill and antenna cells)
     - 0.00
     - 0.00
   * - (no unit)
     - 0.00
     - 0.00
   * - (spare cells)
     - 2.27
     - 2.26
   * - total
     - 100.12
     - 79.05


The flops that release 1.0 clocked on ungated leaves fell from 16.2 to
3.5 mW; the memories' inputs behind held registers toggle less (34.4 to
32.3 mW); the clock tree fell from 16.4 to 11.1 mW; the snapshot buffer,
from 15.4 to 3.4 mW, gained most. The rotation unit's sub-gates, removed
for area, had saved 1.0 mW, so the base reads 79.1 mW where 97ac83b read
78.0.

Area, target 4
--------------

``make area`` on each release build; ``runs/area_1.0.csv`` and
``runs/area_1.1.csv`` hold the rows, by stage, class and unit. Standard
cells leave out fill, decap, antenna and tap cells and the macros.

.. list-table:: Standard-cell area and repair buffers by stage
   :header-rows: 1

   * - stage
     - release 1.0 (um2, repair buffers)
     - release 1.1 (um2, repair buffers)
   * - synthesis
     - 1,771,079
     - 1,771,264
   * - placement
     - 2,165,378, 28,182
     - 2,197,449, 26,173
   * - clock stage
     - 2,223,163, 28,169
     - 2,226,848, 27,426
   * - global route
     - 2,243,068, 29,314
     - 2,230,368, 27,650
   * - routed
     - 2,243,930, 29,329
     - 2,231,220 (0.994), 27,663

.. list-table:: Routed layout by class
   :header-rows: 1

   * - class
     - release 1.0 (cells, um2)
     - release 1.1 (cells, um2)
   * - logic from synthesis
     - 84,728, 812,831
     - 90,833, 869,767
   * - logic rebuilt by the repair
     - 19,898, 192,243
     - 13,432, 129,964
   * - flops
     - 13,940, 886,011
     - 13,948, 886,617
   * - clock gates
     - 46, 1,419
     - 56, 1,727
   * - clock tree
     - 2,940, 46,701
     - 2,931, 45,453
   * - port buffers
     - 367, 4,062
     - 367, 4,356
   * - repair buffers
     - 29,329, 216,260
     - 27,663, 209,126
   * - tie cells
     - 2,858, 20,742
     - 2,858, 20,742
   * - spare cells and their ties
     - 4,965, 63,660
     - 4,950, 63,468
   * - standard cells
     - 159,071, 2,243,930
     - 157,038, 2,231,220

.. list-table:: Routed layout by unit
   :header-rows: 1

   * - unit
     - release 1.0 (um2, repair buffers)
     - release 1.1 (um2, repair buffers)
   * - rotation unit (``u_jacobi.gen_unit[0].u_unit``)
     - 680,687, 9,651
     - 676,445, 9,219
   * - matrix store (``u_jacobi.u_store``)
     - 679,832, 10,586
     - 671,644, 9,638
   * - snapshot buffer
     - 184,490, 2,610
     - 185,254, 2,674
   * - excess test
     - 131,087, 1,478
     - 131,608, 1,382
   * - report FIFO
     - 86,928, 833
     - 85,627, 806
   * - ingest
     - 73,859, 767
     - 75,131, 805
   * - spare clusters (``block``)
     - 63,660, 0
     - 63,468, 0
   * - four accumulator lanes
     - 229,276, 2,488
     - 227,511, 2,230
   * - register block, port and accumulator control
     - 96,260, 781
     - 94,915, 777
   * - Jacobi control and the rest
     - 17,852, 135
     - 19,619, 132

The repair buffers are fewer than release 1.0's, and the area is 0.6%
smaller, against the goal of 2%. Three attempts missed it: the clock gates
and tree (1.004), a lower placement margin (1.033 at 0.05, and a
global-route overflow at 0), and the repair's own area recovery (1.018 to
1.027) with the rotation unit's sub-gates removed (0.994, kept). What
limits it is in ``release_1.1_base.rst``, section Area, third attempt.

Base, report excerpt
--------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  crossings    5 of 5 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  macros       11 of 11 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        30 of 30 items passed, 382 s
    PASS  corners      12 of 12 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 401 s
    PASS  constrained  19 of 19 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 616 s
    PASS  exceptions   3 of 3 items passed, 616 s
    PASS  sdc          21 of 21 items passed, 622 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  power        4 of 4 items passed, 735 s
    PASS  routing      6 of 6 items passed, 944 s
    PASS  rtl          7 of 7 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  lvs          11 of 11 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_vector_cycles=9 bench_channel_cycles=4993 bench_channel_cycles_ports=4999 bench_rotation_units=1 bench_cycles=3.4187e+05 synth_cells=1.2651e+05 die_area_um2=4.721e+06 core_area_um2=4.5915e+06 cell_area_um2=2.2312e+06 wire_length_um=9.7267e+06 power_mw=79.052 period_ns=6.45 setup_slack_ns=0.020285 hold_slack_ns=0.040552 timed_endpoints=58164 exceptions=16 excepted_endpoints=280 max_delays_ns=9.45 decomposition_work=4993
    SIGNOFF PASS ifd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Respin, report excerpt
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    3 of 3 items passed, 69 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  structure    7 of 7 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 200 s
    PASS  crossings    5 of 5 items passed, 285 s
    PASS  macros       11 of 11 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   19 of 19 items passed, 407 s
    PASS  corners      12 of 12 items passed, 413 s
    PASS  slack        30 of 30 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  exceptions   3 of 3 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 746 s
    PASS  sdc          21 of 21 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  frozen       7 of 7 items passed, 961 s
    PASS  power        4 of 4 items passed, 1060 s
    PASS  routing      6 of 6 items passed, 1187 s
    PASS  rtl          7 of 7 items passed, 1348 s
    PASS  ir           2 of 2 items passed, 1521 s
    PASS  lvs          11 of 11 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 1694 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_vector_cycles=9 bench_channel_cycles=4993 bench_channel_cycles_ports=4999 bench_rotation_units=1 bench_cycles=3.4187e+05 synth_cells=1.2612e+05 die_area_um2=4.721e+06 core_area_um2=4.5915e+06 cell_area_um2=2.2312e+06 wire_length_um=9.7346e+06 power_mw=79.062 period_ns=6.45 setup_slack_ns=0.02397 hold_slack_ns=0.041897 timed_endpoints=58166 exceptions=16 excepted_endpoints=280 max_delays_ns=9.45 decomposition_work=4993
    SIGNOFF PASS ifd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
