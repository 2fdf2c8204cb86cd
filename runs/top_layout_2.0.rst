First full layout of the two-unit top
=====================================

We took the top of ``ifd_dual`` from its floorplan through detailed
routing for the first time, with the partition's routed views (pin
registers of review finding H1 included), on four threads. The flow is the
one-unit product's, with the top's settings read over it
(``LEVEL_SETTINGS``): its own scan stitch, the partitions' clock pins hung
from the tree and the partitions' Liberty views read at each corner. The
top routes with no router violation, but it misses setup by 1.95 ns on the
matrix store's read paths into the partitions, so it is not signed off.

What the flow does at the top
-----------------------------

- Scan: sixteen chains as in the one-unit product. Each partition's two
  chains are segments of the top's core chains, entered at the partition's
  ``scan_in[i]`` and left at its ``scan_out[i]``. A stripe closes before a
  second segment, so the chains are 1,061 to 1,264 flops long (the register
  chain 76), counting a segment as its 662 or 663 flops.
- Clock: the tree is built over the top's registers with the memories and
  partitions taken off, as in release 1.2. Each partition's ``clk`` pin is
  then hung from the tree aimed at the registers' mean latency less the
  partition's own insertion delay (0.93 ns), and placement gives the pin
  that lead as an ideal latency.
- GDS: the partition's abstract and merged layout go into the top's merge
  (``make dual-gds``).

Floorplan: three tries
----------------------

Every try used the die of the Jacobi region's drawing or a taller one, and
the same netlist. The figure "die above capacity" is the global router's
own estimate of the share of the die that asks for more tracks than
detailed routing can fill; the one-unit product's release layout has 2.0%.

.. list-table::
   :header-rows: 1

   * - try
     - outline
     - placement density
     - overflow (gcell edges)
     - die above capacity
     - global route, repaired (ns)
     - detailed route
   * - 1, as drawn
     - 6.071 mm2, start 61.8%
     - 0.68
     - 1,920
     - 23.7%
     - not repaired (stops on overflow)
     - 352k violations after the first pass and not falling, stopped
   * - 2, upper partition a halo below the core edge
     - 6.071 mm2, start 61.8%
     - 0.60
     - 2
     - 17%
     - -0.950
     - 0 violations (20 passes, 28 min)
   * - 3a, die 117 um taller
     - 6.393 mm2, start 55.0%
     - 0.60
     - 631
     - 14.6%
     - -1.104
     - 988 violations left, stopped
   * - 3b, die 227 um taller
     - 6.694 mm2, start 49.8%
     - 0.60
     - 11
     - 11.5%
     - -0.718
     - 105 violations left (92 of them the abstract's TopMetal1, below)

At 0.68 the store band reached about 90% of its area after repair and the
tree. At 0.60 the global placement spreads the store further, and the only
overflow left stood at the mouth of the 62 um strip between the keep-out
and the upper partition. The upper partition now lies a halo below the
core's top edge, which gives that strip and the band 20 um (the Jacobi
region's drawing is regenerated). Try 2 is the flow on this branch. Its two
overflowing edges, one in a gcell that the keep-out covers and one in the
east strip, are cleared by the detailed router, so the global route goes on
past them and ``scripts/check_overflow.py`` holds the count to
``signoff/pending``.

The taller dies eased congestion but not timing, and they miss the
specification's starting utilization of 62% +/- 2. They are not the flow.

The partition's abstract closed TopMetal1 over its outline, which shorted
its own supply straps (its pins) and the top's strap ends drawn onto them:
92 router violations, all on TopMetal1. The abstract now leaves TopMetal1
out of its obstruction, and the top routes with none.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage (try 2)
     - setup (ns)
     - TNS (ns)
     - hold (ns)
   * - placed
     - +0.128
     - 0
     - not timed
   * - clock tree
     - +0.145
     - 0
     - +0.100
   * - global route, repaired
     - -0.950
     - -26.7
     - -0.055
   * - detailed route
     - -1.948
     - -375.6
     - +0.068
   * - routed repair, final
     - -1.947
     - -365.2
     - +0.068

The failing paths run from the Jacobi control's column and row selects
(``column_x_q``, ``column_y_q``) through six levels of repair buffers to
every store element and through the store's read multiplexers to the
partitions' ``read_data`` pins::

    u_jacobi.u_ctrl.column_x_q[1][13]$_SDFFE_PP0P_/CLK   2.713
    ... rebuffer chain                                   4.999   (+2.29)
    ... a22oi, nand4, o21ai, nand3, or2, nand2, buf       9.462   (+4.46)
    u_jacobi.gen_unit[1].u_unit/read_data_x[10]          9.524   required 7.575, slack -1.948

At the clock tree the same paths met with placement estimates. Routed, the
store band's wires detour: the routed track use of Metal3 and Metal5 in
the band is 70 to 83%, and of Metal2 and Metal4 in the loader column and
the east strip 70 to 81%. The read select's fanout and the multiplexer
tree were the tightest class of release 1.2 too, where one unit read the
store; here two units read it at pins 628 um apart. The routed repair
stage recovered nothing. The tree added to it: the registers' mean
latency rose from 2.50 to 2.81 ns between the tree and the final stage,
while unit 0's pin tap rose less, so unit 0 captures 0.37 ns early against
its aim (unit 1 is on its aim).

The layout picture of this try (``make dual-doc-image``, since replaced by
the picture of the layout below) showed where the logic went: the store fills the band and
runs on into the east strip and the loader column, the excess test and
report FIFO sit at the north-west and south corners far from the report
pins on the east edge, and the corner east of the snapshot band is empty,
since it is blocked as in release 1.2.

Sign-off's own view
-------------------

``signoff run signoff/ifd_dual.toml --only
routing,grid,slack,clocks,electrical,macros`` on the final layout (no
whole run yet)::

    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        34 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.9854 ns ... 1098 of 27398 endpoints miss
            fail output_setup/func/slow_1p08V_125C: -1.1256 ns, u_report_fifo.rpt_data[58]$_SDFFE_PP0P_/Q to rpt_data[58]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 308.55 ps (at most 150), u_report_fifo.g_entry[2].data_q[26]$_DFF_P_/CLK; 7 of 13349 pins over
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.135e+07 period_ns=5.88 setup_slack_ns=-1.9854 hold_slack_ns=0.064358

The grid passes with the partitions' straps joined to the top's, although
the flow's own grid check still warns that each partition's supply pins
form a part of their own (PSM-9098). The report FIFO's output paths and
its clock slew follow from its place far from its pins.

Flat timing (``make dual-flat-timing``, both levels' final netlists and
the flow's extraction) agrees with sign-off on the miss and times every
boundary class at every corner: at the slow corner in ``func``, into unit 1
-1.953 ns, into unit 0 -1.560 ns, out of unit 1 -0.390 ns, out of unit 0
-0.272 ns, inside each unit +0.025 ns; every other class, corner and mode
passes, the worst hold being +0.026 ns (fast corner, a path to
``scan_out[1]``).

Spares (``make dual-spares``): 3,113 spare cells in 283 clusters, 2.44% of
127,643 instances, every standard cell within 123.3 um of a cluster.

On the repaired RTL
-------------------

The two repairs of the shared RTL (the snapshot loader's overrun and five
sweeps, ``overrun_load_race.rst`` and ``sweeps_5.rst``) change the top's
netlist in the Jacobi control and the snapshot buffer. CI's build of the
top at e43eba7, with the floorplan and settings above unchanged, gave:

.. list-table::
   :header-rows: 1

   * - stage
     - 872243e (four sweeps)
     - e43eba7 (repaired RTL)
   * - placement, before timing repair
     - -2.657 ns
     - -3.459 ns
   * - placement, repaired
     - +0.128 ns
     - -2.092 ns (TNS -198.6)
   * - clock tree
     - +0.145 ns
     - -1.398 ns
   * - global route: demand, overflowing edges
     - 1,490,838, 2 edges (16.5% of the die over 100%)
     - 2,090,057, 52,438 edges (42.9%)

The worst path is the class that was open before: a read select of the
Jacobi control (``column_y_q``) through the store's read multiplexer to a
partition's ``read_data`` pin, which needs a period of 7.97 ns at
placement. It starts 0.8 ns worse after global placement. The placement's
repair then took the target to be out of reach and stopped early
(``RSZ-9960``), and the clock stage's repair rebuilt the same paths with
27,574 new buffers and 115,780 resized cells, which raised the global
route's demand by 40%. At 631 overflowing edges a taller die had left the
detailed router unconverged, so the top is not routed on the repaired RTL,
and CI builds it through global route while ``signoff/pending`` lists
``ifd_dual_not_routed``. The fix of this path class is the one named
below; it was not tried here.

Read paths repaired
-------------------

We looked at the repaired RTL's top at each stage before changing it, on
CI's build at afc79e8 and on scratch runs from its databases (four
threads to global route, 4 to 7 minutes each).

- Placement timed every path into a partition 0.93 ns short. With ideal
  clocks the timer already places the partition's registers at the top's
  clock edge from the timing view's clock tree path: a read path into
  unit 0 was required at a clk pin of -0.76 ns with no latency set, and at
  -1.69 ns with the flow's lead of -0.93 ns on the pin. Without the lead
  the placement starts at -3.43 ns and repairs to -1.70 ns, still on the
  store's reads, so the lead was not the whole cause.
- The store (60,000 cells at two units) is about twice the band between
  the partitions, and placement spreads it bit by bit: in CI's build the
  mean place of each real bit lies at x = 1,100 to 2,420 um and of each
  imaginary bit at 470 to 1,530 um, across the loader channel and into the
  lane channels. One select register then drives 384 gates over the whole
  store (1.2 ns of buffers at placement, 2.3 ns routed at 872243e), and one
  row's gated clock spans it too. In one trial a row's gated branch reached its flops at 5.57 ns,
  2.8 ns after the other registers, on a global route of 0.67 pF, which
  failed setup from those elements by 1.65 ns and hold into them by
  0.79 ns (5,517 hold buffers at the global route stage).
- Placement put 1,200 to 1,500 cells into the strip between the snapshot
  band and the lower partition in every trial, 1,233 in the last routed
  top at 872243e. They reach the store only around the partition, and in
  two trials global routing sent their nets across it.

The trials, all at the repaired RTL with the top's settings unchanged but
for the column named, and none committed except the last:

.. list-table::
   :header-rows: 1

   * - trial
     - placed (ns)
     - clock tree (ns)
     - global route, repaired (ns)
     - hold (ns)
     - overflow (edges)
     - die above capacity
   * - no lead on the partitions' clk pins
     - -1.703
     - -2.044
     - -2.264
     - -0.474
     - 44,975
     - 38.6%
   * - and the partition's pins ordered by element bit (x, y, writes and
       operands of each bit together)
     - +0.114
     - +0.334
     - -2.355
     - +0.019
     - 1,028
     - 16.9%
   * - the same pins, placement density 0.64
     - +0.266
     - +0.216
     - -1.379
     - +0.057
     - 1,709
     - 16.8%
   * - pins split by component (imaginary bits west, real bits east)
     - +0.251
     - -0.455
     - -1.670
     - +0.016
     - 3,075
     - 16.2%
   * - the partition's own pin order, 4 select copies
     - +0.188
     - +0.344
     - -1.564
     - -0.785
     - 155
     - 16.2%
   * - 4 select copies and 4 gate groups
     - +0.219
     - -0.314
     - -2.263
     - +0.027
     - 5,963
     - 19.1%
   * - lanes fenced into the accumulator column during global placement
     - +0.076
     - +0.261
     - -1.907
     - +0.005
     - 12,490
     - 26.7%
   * - east part of the lane channels blocked, soft and hard
     - +0.267, +0.250
     - +0.298, -0.848
     - -3.219, -2.233
     - -0.186, -0.188
     - 9,439, 11,775
     - 24.5%, 25.4%
   * - 4 groups, channel under unit 0 blocked
     - +0.182
     - +0.256
     - -1.611
     - +0.019
     - 1,326
     - 20.5%
   * - 8 groups
     - +0.213
     - +0.066
     - -0.372
     - +0.072
     - 1
     - 10.5%
   * - 8 groups, channel under unit 0 blocked (the flow now)
     - +0.186
     - -0.010
     - +0.129
     - +0.096
     - 0
     - 7.8%
   * - and the report FIFO's head fenced beside the ``rpt_*`` pins
       during global placement
     - +0.191
     - +0.317
     - -2.099
     - +0.049
     - 4
     - 13.9%

The pin orders and the lane-channel blockages moved the congestion
elsewhere without shortening the reads, and the detailed route of the
trial with 155 overflowing edges stood at 1,318 violations after
36 minutes at eight threads, most at the lower partition's north-west
corner, so it was stopped. Eight groups settled the store: each select
copy and each row gate then reaches 48 gates or 48 flops of one group, and
the routes of the store band fell by about half (7.8% of the die above
capacity against 16.5% at 872243e).

The fix, in three commits:

- ``rtl/ifd_matrix_store.sv``, ``rtl/ifd_jacobi_ctrl.sv``: at two units
  or more, 8 groups of 6 element bits, each with its own copy of every
  read select and its own pair of gates on each row's enables
  (specification, section Store reads at two units). The one-unit
  synthesis is unchanged byte for byte.
- ``flow/place.tcl``: no ideal lead on a partition's clk pin.
- ``flow/dual/floorplan.tcl``: no cells in the strip between the snapshot
  band and the lower partition's halo (49,071 um2; the drawing's start
  rises from 61.8% to 63.0%).

Result
~~~~~~

``make LAYOUT_THREADS=4`` at 1512e31, as CI builds it (the final DEF is
the same as the scratch run's, compared with ``cmp``):

.. list-table::
   :header-rows: 1

   * - stage
     - 872243e (four sweeps)
     - afc79e8 (repaired RTL)
     - now
   * - placement, repaired
     - +0.128 ns
     - -2.092 ns
     - +0.186 ns
   * - clock tree
     - +0.145 ns
     - -1.398 ns
     - -0.010 ns (from ``rpt_ready``)
   * - global route: overflow, repaired setup
     - 2 edges, -0.950 ns
     - 52,438 edges, not routed
     - 0, +0.129 ns
   * - detailed route
     - 0 violations, -1.948 ns
     - \-
     - 0 violations in 421 s, -0.959 ns (TNS -30.2 ns)
   * - routed stage, final
     - -1.947 ns (TNS -365 ns), hold +0.068 ns
     - \-
     - +0.027 ns (TNS 0), hold +0.061 ns
   * - flat timing, slow corner ``func``
     - into unit 1 -1.953 ns, into unit 0 -1.560 ns
     - \-
     - into unit 1 +0.021 ns, into unit 0 +0.025 ns, out of them +0.279 and
       +0.146 ns; all 108 results pass
   * - spares
     - 2.44%, worst 123.3 um
     - \-
     - 3,003 in 273 clusters, 2.41% of 124,843 instances, worst 123.1 um

The final report's worst path is now a read into unit 1
(``read_data_x[1]``, +0.027 ns). The memories lead their capture
registers by 0.811 ns or more at the clock stage and 0.881 ns or more at
the end. The clock stage's one miss is the report link's ready: the
report FIFO's ``rpt_data`` registers lie at x = 963 to 1,093 um, beside
the excess test, about 1.7 mm from the ``rpt_*`` pins, and
``rpt_ready`` reaches them 10 ps late (+0.130 ns once routed). Fencing
the head registers and the two levels of cells ahead of them beside the
pins during global placement (the last trial above) gave ``rpt_ready``
+0.404 ns at the clock stage, but the store's reads into unit 0 fell to
-2.099 ns at global route, so it was not taken. A clock-stage repair
margin of 0.3 ns in place of 0.2 ns, from the same placement, left
``rpt_ready`` at -0.050 ns at the clock stage (+0.050 ns routed), so it was
not taken either. Fencing only the 65 head registers beside the pins
gave +0.268 ns at the clock stage (``rpt_ready`` +0.430 ns) and a global
route with no overflow at -0.050 ns, but its detailed route still had
3,935 violations after 12 minutes on four threads, against none in 7
minutes for the flow, and was stopped. The miss stays in
``signoff/pending`` as ``ifd_dual_cts_setup``. ``signoff run --early`` on
the synthesized and the placed top passes its three checks, and CI builds
the top again through detailed routing, its route check, spares, GDS and
flat timing.

``.ci/run`` on a clean clone of 011d459 passed in 1,974 s and built the
same top (its final DEF equal to the one above), with the stage checks,
route check, spares, GDS and flat timing. In the same run the one-unit
product's synthesized netlist and final DEF were byte for byte those of
the release 1.3 release run (sha256 975a50d0c034 and 0506e180c35b), so
the one-unit product needs no new layout.

Sign-off's own view of the final layout (``signoff run
signoff/ifd_dual.toml --only routing,grid,slack,clocks,electrical,macros``,
no whole run)::

    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.011998 ns (at least 0), u_jacobi.u_ctrl.gen_select_unit[1].gen_copy[5].column_x_copy_q[5]$_SDFFE_PP0P_/Q to u_jacobi.gen_unit[1].u_unit/read_data_x[30]; 2 of 28844 endpoints miss, by 0.01603 ns in all
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=9.4377e+06 period_ns=5.88 setup_slack_ns=-0.011998 hold_slack_ns=0.070547

Sign-off's extraction reads the read paths 0.04 ns worse than the flow's
(+0.027 ns), so two endpoints miss by 12 and 4 ps; the row
``ifd_dual:slack:setup/func/slow_1p08V_125C`` in ``signoff/pending``
states it. The report FIFO's output paths and its clock slew, which failed
on the first layout, pass. The whole sign-off run of the top was not made.

What is open
------------

- The report FIFO's place far from its pins: ``rpt_ready`` at the clock
  stage (-0.010 ns).
- Sign-off's setup on two read paths into unit 1 (-0.012 ns).
- Whether the outline of 6.071 mm2 can be frozen; its start is now 63.0%.
- The whole sign-off run of the top, its supply sources and IR drop, its
  hand-off views and its respin.
