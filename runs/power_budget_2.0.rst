Power budget of the two-unit derivative
=======================================

The derivative's power goals (121 mW in all, 16.4 mW of top clock power,
the specification's section "Two-unit derivative: power") were derived from
release 1.2's signed-off power, split finer than its power table, and
scaled by the activity of the two workloads and by the derivative's first
clock-tree layout. The rotation unit partition was measured by the
sign-off command itself. A first derivation from the RTL's activity alone
gave 104.3 mW (goals 109 and 14.5 mW, a55bc70). The top's first clock-tree
layout then read the top 8.8 mW higher, 6.9 mW of it in the store's
buses and 1.5 mW in the tree, and the goals follow the layout. Every run below used 2
threads, on the code of c8d6cc7 (main with the partition boundary) unless
it says otherwise.

Release 1.2's Jacobi array by part
----------------------------------

Release 1.2's power table gives ``u_jacobi`` 12.72 mW and the clock tree
14.12 mW. The power estimate now takes ``POWER_SCOPES``, a list of
instances inside a top-level unit, whose cells then count apart from the
rest of that unit, and it gives the tree below each scope's clock gates
to the scope. The top-level units are found first, exactly as before, and
only the cells of a scope's own unit vote again. We copied the release
run's final database and instance list into ``build/rel12`` (the release
folder was only read) and ran::

    POWER_SCOPES="u_jacobi.gen_unit[0].u_unit u_jacobi.u_store u_jacobi.u_ctrl" \
        make power-estimate STAGE=6_4_final BUILD=build/rel12 POWER_DIR=build/rel12/make_scopes
    python3 scripts/power_table.py \
        "release 1.2=build/rel12/make_scopes/power_6_4_final.tsv,build/rel12/instances.tsv"

The estimate reported ``scopes: u_jacobi.gen_unit[0].u_unit u_jacobi.u_store
u_jacobi.u_ctrl, 96811 cells, 1373 clock tree cells below their gates``,
and the table still sums to 88.10 mW:

.. list-table:: Release 1.2's sign-off power of the Jacobi array (mW)
   :header-rows: 1

   * - part
     - cells
     - power
     - of which
   * - rotation unit ``gen_unit[0].u_unit``
     - 45,637
     - 9.33
     - gated flops 3.87, logic 3.85, repair buffers 1.61, gate 0.005
   * - matrix store ``u_store``
     - 49,411
     - 2.02
     - gated flops 0.73, logic 0.64, repair buffers 0.60, gates 0.05
   * - Jacobi control ``u_ctrl``
     - 1,763
     - 1.20
     - 152 flops on the free clock 1.07
   * - rest (result registers)
     - 79
     - 0.17
     - 24 flops on the free clock
   * - ``u_jacobi``
     -
     - 12.72
     -
   * - tree below the unit's gate
     - 237
     - 1.27
     - 
   * - tree below the store's gates
     - 1,136
     - 0.43
     - 
   * - rest of the tree
     - 1,692
     - 12.42
     - leaves 5.77, upper levels 5.29, memory taps and capture 1.36

Without ``POWER_SCOPES`` the estimate's report of release 1.2's final
stage is byte-identical to the one that the script before the change
writes (``cmp`` of both instance reports, run in two folders of our own);
its log differs only in run times and the folder's name. With a scope that
the layout lacks (``u_jacobi.gen_unit[1].u_unit`` on the one-unit layout)
the estimate stops with ``POWER_SCOPES: no cell of 6_4_final lies in
u_jacobi.gen_unit[1].u_unit`` and exit 1, before it writes a report.

Activity of the two workloads
-----------------------------

The derivative's workload activity came from the same activity script with
the derivative's design description (``POWER_DESIGN=designs/ifd_dual.json
tools/power/activity.sh build/power_dual2``), and was compared with the
one-unit file by ``scripts/activity_by_scope.py``. Some lines of its
output::

    length (us)                                      2010.4         1012.1
    clk cycles                                       341913         172134
    toggles per us, clocks aside                   one unit      two units    ratio
    u_jacobi/gen_unit[0]/u_unit                     31966.0        32327.8    1.011
    u_jacobi/gen_unit[1]/u_unit                           -        31818.4        -
    u_jacobi/u_store                                24060.5        48223.5    2.004
    u_jacobi/u_ctrl                                  1276.1         2924.6    2.292
    u_snapshot                                      14260.1        14106.3    0.989
    u_excess                                         1763.2         1913.9    1.086
    g_lane[3]                                       49724.7        48217.6    0.970
    gated clock, share of clk edges                one unit      two units
    u_jacobi/gen_unit[0]/u_unit/u_clock_gate         0.3491         0.3499
    u_jacobi/gen_unit[1]/u_unit/u_clock_gate              -         0.3454
    u_jacobi/u_store/gen_row[0]/u_a_gate             0.0235         0.0458

Sign-off's own bench at two units (``signoff run signoff/ifd_dual.toml
--only lock,design,bench --out build/so_dual_bench3``) passed 16 of 16
items with ``bench_cycles=1.7213e+05``, the same run length.

The derivative's workload is not the one-unit workload with two units. It
closes windows of 512 vectors, the shortest at two units, so it
decomposes the same 24 channels in half the time. Each unit is therefore
about as busy as release 1.2's one unit, and the units' power doubles. At
the one-unit workload the two units would share each channel's work and
draw about what the one unit draws. The goals follow the derivative's own
workload, because that is the run that the sign-off command measures.

The script was seen to fail on a scope that neither file holds
(``u_jacobi/gen_unit[2]/u_unit``) and on a file cut in the middle of a
line, both with exit 1. The activity script fails on the derivative's
design description with its case folder removed, since the bench then
stops on its unit check.

The partition, measured
-----------------------

We built the partition in our own folder (``make unit-final``) and ran the
sign-off command's power check alone, first on b727782 (before the
boundary registers; its final DEF was byte for byte that of main's CI run)
and again on c8d6cc7::

    signoff run signoff/ifd_rotation_unit.toml --only power -j 2 --out build/so_unit_power2

::

    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=12.154

.. list-table:: Sign-off power of the partition ``u_jacobi.gen_unit[0].u_unit`` (mW)
   :header-rows: 1

   * - part
     - b727782
     - c8d6cc7, registered boundary
   * - flops
     - 3.82 (1,241)
     - 3.95 (1,261)
   * - logic
     - 3.80
     - 3.64
   * - repair and port buffers
     - 1.43
     - 1.50
   * - tree below the clock gate
     - 1.10
     - 1.17
   * - tree on the free clock
     - 0.85
     - 1.23
   * - spare cells
     - 0.62
     - 0.65
   * - total (sign-off's ``power_mw``)
     - 11.63
     - 12.15

``scripts/partition_power_split.py FINAL.def INSTANCES.tsv`` made the
split, tracing the tree below the gate from the gate's output in the final
DEF (b727782's DEF is the copy of main's CI run, equal by checksum). It
fails when the two files name different instances, as it did with
b727782's instance list against c8d6cc7's layout, and on a DEF cut short.
The boundary's 20 pin registers run on the free clock,
which is most of the tree's growth there. Leakage is 0.007 mW. From
release 1.2's unit the copy had been estimated at 11.25 mW before the
first measurement, 3% low.

The top at its clock-tree stage
-------------------------------

The top is not routed. Its only clock-tree layout is a trial on the top's
layout branch (f5748d0 with its work in progress, the same RTL as
c8d6cc7), whose database we copied into ``build/dual_cts``. The estimate
ran on it and on release 1.2's clock-tree stage, each with its own
workload::

    POWER_SCOPES="u_jacobi.u_store u_jacobi.u_ctrl" make power-estimate STAGE=5_cts \
        BUILD=build/dual_cts FUNC_SDC=constraints/ifd_dual_func.sdc \
        ACTIVITY=build/power_dual2/workload.saif POWER_DIR=build/dual_cts/estimate2
    POWER_SCOPES="u_jacobi.gen_unit[0].u_unit u_jacobi.u_store u_jacobi.u_ctrl" \
        make power-estimate STAGE=5_cts BUILD=build/rel12 POWER_DIR=build/rel12/cts

The two-unit activity annotated all 13,066 register outputs of the trial.
Each class of a changed unit takes the ratio of the two estimates, applied
to release 1.2's sign-off figure of that class:

.. list-table:: Estimate at the clock-tree stage (mW)
   :header-rows: 1

   * - part and class
     - release 1.2
     - derivative trial
     - ratio
     - release 1.2, sign-off
     - derivative, budget
   * - store and buses, repair buffers
     - 0.35 (13,173 cells)
     - 3.19 (23,346 cells)
     - 9.0
     - 0.60
     - 5.38
   * - store and buses, logic
     - 0.46
     - 2.65
     - 5.8
     - 0.64
     - 3.72
   * - store, gated flops
     - 0.55
     - 1.18
     - 2.14
     - 0.73
     - 1.56
   * - Jacobi control, flops on the free clock
     - 0.59 (152)
     - 1.11 (276)
     - 1.89
     - 1.07
     - 2.02
   * - snapshot buffer, repair buffers
     - 0.62
     - 0.99
     - 1.60
     - 0.64
     - 1.03
   * - clock tree, below the store's gates
     - 0.54
     - 1.16
     - 2.15
     - 0.43
     - 0.93
   * - clock tree, the rest
     - 12.82
     - 14.78
     - 1.15
     - 12.42
     - 14.33
   * - spare cells
     - 1.25
     - 1.10
     - 0.88
     - 2.47
     - 2.17

The rest of the tree splits into upper levels 5.09 and 6.62 mW (1.30),
leaves 6.15 and 6.27, memory taps 1.48 and 1.59, and 0.18 mW of branches
to the two partitions' clock pins. The unchanged units read 0.994 (lanes),
0.89 (ingest) and 0.78 (accumulator control) of release 1.2 here. The
budget keeps the RTL scaling for them, because the estimate gives a cell
without a name the unit of its neighbours, and such cells move between
small units from one netlist to the other.

The first derivation had scaled the store by its toggle rate alone (3.97
mW with its result registers) and the tree by the die's half-perimeter
(13.77 mW). The power estimate at global placement (on b727782, ``make
dual-global`` and both global placements with their own workloads) had
already read the
store 2.23 times release 1.2's, against 1.81 from the toggle rates, which
that derivation took as its store margin.

Budget
------

.. list-table:: Power at the workload, typical corner, 5.88 ns (mW)
   :header-rows: 1

   * - 
     - release 1.2, signed off
     - first derivation, RTL activity (a55bc70)
     - budget, with the clock-tree layout
   * - top, without the rotation unit and its gated tree
     - 77.49
     - 81.02
     - 89.85
   * - rotation units
     - 10.60, one
     - 23.26, two of 11.63
     - 24.31, two of 12.15
   * - total
     - 88.10
     - 104.28
     - 114.16
   * - margins
     -
     - 4.57
     - 6.33
   * - goal ``power_mw``
     - 92
     - 109
     - 121
   * - top clock power
     - 13.03 (of 14.31)
     - 14.01
     - 15.55
   * - goal ``clock_power_mw``
     - 14.5
     - 14.5
     - 16.4

``scripts/power_budget.py`` computes the budget from the files above and
prints it with its margins::

    python3 scripts/power_budget.py --release-classes build/rel12/make_scopes/power_6_4_final.tsv \
        --release-power build/rel12/instances.tsv --release-stage build/rel12/cts/power_5_cts.tsv \
        --derivative-stage build/dual_cts/estimate2/power_5_cts.tsv \
        --release-activity build/power/workload.saif --derivative-activity build/power_dual2/workload.saif \
        --partition build/so_unit_power2/report.json

::

    term                                                                         1.2     2.0  margin
    accumulator lanes, with their 8 memories                                   50.52   50.37    1.00
    ingest, accumulator control                                                 4.02    4.00    0.08
    excess test, registers, register port, report FIFO, reset synchronizers     0.65    0.82    0.10
    snapshot buffer                                                             3.60    4.07    0.40
    Jacobi control                                                              1.20    2.27    0.25
    matrix store, result registers, buses to the partitions                     2.19   10.89    2.20
    top clock tree                                                             12.86   15.26    0.80
    top spare cells                                                             2.47    2.17    0.30
    top                                                                        77.50   89.85    5.13
    rotation unit, each of two copies                                          10.60   12.15    0.60
    total                                                                      88.10  114.16    6.33
    total with margins 120.49 mW
    top clock power: tree 15.26 and gates 0.29, 15.55 mW, with the tree's margin 16.35 mW

It fails with exit 1 on a class report made without ``POWER_SCOPES``
(``release 1.2 has no power in Jacobi control``), on a sign-off report
without a power figure, and on an instance list of another layout. The
tables above, worked by hand, agree with it within 0.07 mW a term, and
the specification's table is its output.

The goals are in ``signoff/ifd_dual.toml``, and ``signoff validate
signoff/ifd_dual.toml`` accepts it. ``make dual-early`` (the early run of
CI on the top's synthesis) and ``signoff run signoff/ifd_dual.toml --only
lock,design,bench`` pass with them. The respin's configuration does not
exist yet and must carry the same block.

Not checked
-----------

- The top's terms are estimates. They are checked only when the top is
  routed and the sign-off command's power check runs on it.
- The clock-tree terms rest on a trial layout that is not on main, in an
  outline that is not frozen and a store band that is 91% full. They will
  move with the top's floorplan and tree.
- Only the typical corner, as the sign-off command measures, and no
  glitches.
