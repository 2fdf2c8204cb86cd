Power budget of the two-unit derivative
=======================================

The derivative's power goals (109 mW in all, 14.5 mW of top clock power,
the specification's section "Two-unit derivative: power") were derived from
release 1.2's signed-off power, split finer than its power table, and
scaled by the activity of the two workloads. The rotation unit partition
was measured by the sign-off command itself. Everything below ran at
9943635 and the commit that carries this record, with 2 threads.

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

The workload's activity of the derivative came from the same activity
script with the derivative's design description
(``POWER_DESIGN=designs/ifd_dual.json tools/power/activity.sh
build/power_dual``), and was compared with the one-unit file by
``scripts/activity_by_scope.py``. Some lines of its output::

    length (us)                                      2010.4         1012.1
    clk cycles                                       341913         172134
    toggles per us, clocks aside                   one unit      two units    ratio
    u_jacobi/gen_unit[0]/u_unit                     31778.0        31955.0    1.006
    u_jacobi/gen_unit[1]/u_unit                           -        31445.2        -
    u_jacobi/u_store                                24060.5        48223.5    2.004
    u_jacobi/u_ctrl                                  1276.0         2056.2    1.611
    u_snapshot                                      14260.1        14106.3    0.989
    u_excess                                         1762.9         1913.4    1.085
    g_lane[3]                                       49724.7        48217.6    0.970
    gated clock, share of clk edges                one unit      two units
    u_jacobi/gen_unit[0]/u_unit/u_clock_gate         0.3491         0.3499
    u_jacobi/gen_unit[1]/u_unit/u_clock_gate              -         0.3454
    u_jacobi/u_store/gen_row[0]/u_a_gate             0.0235         0.0458

Sign-off's own bench at two units (``signoff run signoff/ifd_dual.toml
--only design,bench --out build/so_dual_bench``) passed 16 of 16 items
with ``bench_cycles=1.7213e+05``, the same run length.

The derivative's workload is not the one-unit workload with two units. It
closes windows of 512 vectors, the shortest at two units, so it
decomposes the same 24 channels in half the time. Each unit is therefore
as busy as release 1.2's one unit, and the units' power doubles. At the
one-unit workload the two units would share each channel's work and draw
about what the one unit draws. The goals follow the derivative's own
workload, because that is the run that the sign-off command measures.

The script was seen to fail on a scope that neither file holds
(``u_jacobi/gen_unit[2]/u_unit``) and on a file cut in the middle of a
line, both with exit 1. The activity script fails on the derivative's
design description with its case folder removed, since the bench then
stops on its unit check.

The partition, measured
-----------------------

We built the partition in our own folder (``make unit-final``; its final
DEF is byte for byte the one of main's CI run) and ran the sign-off
command's power check alone::

    signoff run signoff/ifd_rotation_unit.toml --only power -j 2 --out build/so_unit_power

::

    PASS  power        3 of 3 items passed, 215 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=11.628

Its instance list splits the 11.63 mW into flops 3.82, logic 3.80,
buffers 1.43, clock tree 1.95 (1.10 below the gate, traced from the gate's
output in the final DEF, and 0.85 from the clock pin to the gate and the
spare flops), spare cells 0.62 and the gate 0.005 mW. Leakage is
0.007 mW. From release 1.2 the same copy was estimated at 11.25 mW
(9.38 mW of cells scaled by the activity, 1.27 mW of gated tree and
0.6 mW for 1,176 spare cells), 3% below the measurement.

Cross-check of the store
------------------------

The store's second set of read and write ports is the term that the RTL's
toggle rates see least. We built the derivative's top to global
placement (``make dual-global``) and ran the estimate on it and on release
1.2's global placement, each with its own workload::

    POWER_SCOPES="u_jacobi.u_store u_jacobi.u_ctrl" make power-estimate STAGE=4_1_global \
        BUILD=build/ifd_dual FUNC_SDC=constraints/ifd_dual_func.sdc \
        ACTIVITY=build/power_dual/workload.saif POWER_DIR=build/xcheck_dual/make
    POWER_SCOPES="u_jacobi.gen_unit[0].u_unit u_jacobi.u_store u_jacobi.u_ctrl" \
        make power-estimate STAGE=4_1_global BUILD=build/rel12 POWER_DIR=build/xcheck_rel12/make

.. list-table:: Estimate at global placement (mW)
   :header-rows: 1

   * - part
     - release 1.2
     - derivative
     - ratio
     - ratio used in the budget
   * - matrix store, with the cells between it and the units
     - 3.73 (46,813 cells)
     - 8.33 (63,088 cells)
     - 2.23
     - 1.81
   * - Jacobi control
     - 0.79
     - 1.25
     - 1.58
     - 1.61
   * - lanes
     - 51.45
     - 51.62
     - 1.003
     - 0.997

The estimate reads logic about twice as high as sign-off does (the
estimate's own calibration), so only its ratios are used. Its store ratio
applied to release 1.2's 2.19 mW would add 0.9 mW, which the store's
1.0 mW margin holds.

Budget
------

.. list-table:: Power at the workload, typical corner, 5.88 ns (mW)
   :header-rows: 1

   * - 
     - release 1.2, signed off
     - derivative, budget
   * - top, without the rotation unit and its gated tree
     - 77.49
     - 81.02, estimated
   * - rotation units
     - 10.60, one
     - 23.26, two copies of the measured 11.63
   * - total
     - 88.10
     - 104.28, goal 109 with 4.57 of margin
   * - top clock power
     - 13.03 (of 14.31)
     - 14.01, goal 14.5

The goals are in ``signoff/ifd_dual.toml``. ``signoff validate
signoff/ifd_dual.toml`` accepted it. The respin's configuration does not
exist yet and must carry the same block.

Not checked
-----------

- The top's terms are estimates. They are checked only when the top is
  routed and the sign-off command's power check runs on it.
- The registered partition boundary is not in the RTL yet. Its term
  (0.30 mW for about 40 flops in the control, at release 1.2's 7 uW for a
  flop on the free clock) and the partitions' 5% margins stand in for it.
- Only the typical corner, as the sign-off command measures, and no
  glitches.
- The clock tree of the top was scaled from release 1.2's by the die's
  half-perimeter. No tree has been built at the derivative's top.
