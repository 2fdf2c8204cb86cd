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
minutes for the flow, and was stopped. The miss stood in
``signoff/pending`` as ``ifd_dual_cts_setup`` until the change of the
section Estimates and routes. ``signoff run --early`` on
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

Estimates and routes
--------------------

The clock stage's miss on ``rpt_ready`` (-0.010 ns at 1512e31) was the
last stage check of the top to fail. We looked at how the stages' figures
follow each other before changing the flow, on scratch runs of the top
from 1512e31's databases and then whole runs of ``make dual-final`` at
four threads, each 10 to 20 minutes. The routed figures below are the
flow's own after the routed repair.

- **Port budgets read before extraction.** The constraints count the
  port budgets from a register near the mean clock arrival, and the
  stages after the tree read them right after the database, before any
  extraction or estimate is loaded: the register is then chosen by
  latencies without wires. On 1512e31's routed top, ``rpt_ready`` read
  +0.130 ns so, and +0.028 ns with the constraints read again once the
  extraction is loaded; the worst slack (+0.027 ns) and hold (+0.061 ns)
  did not move. On release 1.3's one-unit layout the same reading moves
  ``rpt_ready`` from +0.277 to +0.334 ns (respin +0.277 to +0.331 ns), and
  the partition's hold from +0.103 to +0.100 ns; no other worst figure
  moves.
- **Wires on Metal1 priced at nothing.** A trial that clocks the report
  FIFO's branch one buffer late (+0.085 ns, T1 below) passed the clock
  stage at +0.048 ns, but routed at -1.195 ns (TNS -69.7 ns) and repaired
  only to -1.125 ns. Its worst path ran into unit 1's ``read_data_x[31]``
  through an inverter of size 1 that drives 864 um of routed wire
  (0.164 pF); at global route that net was estimated at 0.009 pF. Global
  routing had led it 734 um along Metal1, whose capacitance the
  platform's wire estimates set to 1e-10 pF/um; the detailed router does
  not keep such routes. On that trial 224 of the nets of 400 um or more
  ran over 100 um on Metal1 at global route, and all 53 that were
  estimated under 30% of their routed capacitance were among them.
- **Wire estimates short of the extraction.** On T1, over the nets of
  400 um or more, the global-route estimate of wire capacitance was 0.82 of the
  routed extraction at the slow corner (median of 3,342 nets), and 0.69
  for the 303 nets into the partitions. ``scripts/fit_wire_rc.py`` fits
  the extraction of a routed trial by layer (T3 below: 10,578 nets of
  200 um or more, median error 7.6%). Against the platform's estimates,
  Metal2 to Metal5 have 0.209, 0.193, 0.190 and 0.172 fF/um (platform
  0.169, 0.183, 0.166 and 0.086) and 0.44 ohm/um on every layer (platform
  2.54, 1.54, 0.63 and 0.68); unrouted signal wires 0.189 fF/um and
  0.44 ohm/um (platform 0.173 and 2.07). The slow corner's extraction
  adds 12% of capacitance, which the estimates did not.

The trials, none committed but the last (``make dual-final`` at four
threads; T2, T3 and T5 start from an earlier trial's database):

.. list-table::
   :header-rows: 1

   * - trial
     - placed (ns)
     - clock stage (ns)
     - global route, before and after repair (ns); die above capacity
     - routed, and after routed repair (ns)
   * - 1512e31 (the flow before)
     - +0.186
     - -0.010
     - -1.064, +0.129; 7.8%
     - -0.959, +0.027
   * - T1: the report FIFO's branch clocked one buffer late
     - +0.186
     - +0.048
     - -1.056, +0.064; 7.9%
     - -1.195, -1.125
   * - T2: T1's clock stage, global routes given no Metal1 tracks
     - \-
     - \-
     - -1.326, +0.056; 8.2%
     - -0.684, -0.323
   * - T3: T1's clock stage, signals on Metal2 to Metal5 only
     - \-
     - \-
     - -1.810, +0.035; 12.6%
     - -0.598, -0.270
   * - T4: signals on Metal2 to Metal5, fitted estimates, T1's branch
       delay
     - +0.278
     - +0.144
     - -1.230, -0.629; 14.5%
     - -0.296, +0.026 (final -0.008 on ``rpt_data[13]``, an output of
       the delayed branch)
   * - T5: T4's placement without the branch delay
     - \-
     - +0.165
     - -1.248, -0.640; 14.6%
     - detailed route left 5 violations after 10 rounds (579 s) and 216
       antenna violations; stopped
   * - T6: global routes given no Metal1 tracks, fitted estimates
     - +0.286
     - +0.293
     - -0.734, -1.415; 9.0%
     - -0.829, -0.764 (the lanes' products)
   * - T7: Metal1 tracks kept and priced as Metal2, fitted estimates
     - +0.286
     - +0.293
     - -0.872, -0.594; 8.8%
     - -0.175, +0.050
   * - T8: T7 with the estimates fitted again on T7's routed layout
       (Metal1 0.69 ohm/um and 0.143 fF/um over its 138.5 mm)
     - +0.460
     - +0.277
     - -1.440, -1.410; 8.2%
     - -0.488, -0.508
   * - T9: T7 with a routed repair margin of 0.1 ns (the flow now,
       df3bec6)
     - +0.286
     - +0.293
     - -0.872, -0.594; 8.8%
     - -0.175, +0.119

With the fitted estimates the global routes' wire capacitance is 0.98 of
the routed extraction (median of 3,498 nets of 400 um or more in T4, 0.99
for the 236 into the partitions, against 0.82 and 0.69 before), and the
clock stage reads ``rpt_ready`` at +0.22 to +0.31 ns in every trial
without the branch delay: most of the 10 ps miss was the estimates'
resistance on the 1.7 mm from the pins. The global route stage now reads
worse than the routed one, since its routes detour round the crowded
places (the loader channel beside the lower partition's west edge, 129 to
143% of what detailed routing can fill), and its repair stops early when
it judges the target out of reach (its words are in ``tools/logs/estimates.txt``). The
routed result of the trials swings from -1.125 to +0.119 ns with changes
as small as T7 to T8, so the next change to the top may move it again.

Sign-off reads the routed read paths into the partitions slower than the
flow: by 0.04 ns at 1512e31 and by 0.083 ns on T7, where its extraction
gives those nets about 6% more capacitance (a 48 fF load of a four-input
NAND gate of size 1: 48.4 fF against 45.4 fF, 0.816 ns against
0.777 ns). On T7 sign-off's slack was -0.033 ns (3 of 28,844 endpoints,
TNS -0.075 ns, ``column_y_q[1][0]`` to unit 1's ``read_data_y[4]``)
against the flow's +0.050 ns; the routed repair's margin of 0.02 ns is
therefore 0.1 ns at the top (T9).

The changes, all in the flow (af98c1e, df3bec6):

- ``flow/finish.tcl``, and the same two lines in ``flow/eco.tcl`` and
  ``flow/rotation_unit/finish.tcl``: the constraints are read again once
  the extraction is loaded, before the final report. The layouts they
  write are unchanged; only the report's port budgets move.
- ``flow/setup.tcl`` and ``flow/config.tcl``: a level may give its own
  wire estimates (``estimate_rc``), with 12% more capacitance at the slow
  corner and 12% less at the fast one, as the extraction has. The one-unit
  product and the partition keep the platform's.
- ``flow/dual/config.tcl``: the top's estimates as fitted on T3, with
  Metal1, which T3 did not route, priced as Metal2; and the routed
  repair's margin of 0.1 ns.
- ``scripts/fit_wire_rc.py`` and ``make dual-wire-fit``: the fit, on the
  routed top in the build. On the top as it is now it gives the values of
  T8, which routed worse, so the committed values stay those of T3.

Result
~~~~~~

``make LAYOUT_THREADS=4`` with the settings of df3bec6, as CI builds it
(T9; its final DEF is the same as the scratch run's of the margin,
compared with ``cmp``):

.. list-table::
   :header-rows: 1

   * - stage
     - 1512e31
     - now
   * - placement, repaired
     - +0.186 ns (``rpt_ready`` +0.186 ns)
     - +0.286 ns (``rpt_ready`` +0.410 ns)
   * - clock tree
     - -0.010 ns (TNS -0.021 ns, from ``rpt_ready``)
     - +0.293 ns (``rpt_ready`` +0.308 ns)
   * - global route: overflow, repaired setup
     - 0, +0.129 ns
     - 0, -0.594 ns (TNS -111.8 ns); 8.8% of the die above 100%
   * - detailed route
     - 0 violations in 421 s, -0.959 ns (TNS -30.2 ns)
     - 0 violations in 367 s, -0.175 ns (TNS -1.8 ns)
   * - routed stage, final
     - +0.027 ns, hold +0.061 ns
     - +0.119 ns, hold +0.079 ns; ``rpt_ready`` +0.212 ns
   * - memory leads, clock stage and final
     - 0.811 and 0.881 ns or more
     - 0.811 and 0.727 ns or more (least 0.7 ns; ``g_lane[3]``'s
       imaginary sums at the end)
   * - flat timing, slow corner ``func``
     - into unit 1 +0.021 ns, into unit 0 +0.025 ns, out of unit 1
       +0.279 ns, out of unit 0 +0.146 ns
     - into unit 1 +0.118 ns, into unit 0 +0.114 ns, out of unit 1
       +0.251 ns, out of unit 0 +0.354 ns; all 108 results pass
   * - spares
     - 3,003 in 273 clusters, 2.41%, worst 123.1 um
     - 3,003 in 273 clusters, 2.41% of 124,746 instances, worst 122.1 um
   * - sign-off's slack
     - setup -0.012 ns (2 endpoints), hold +0.071 ns
     - setup +0.065 ns, hold +0.076 ns

Two figures are worse than at 1512e31 and still pass: the memories' lead
at the end (0.727 ns against 0.881 ns, over the least of 0.7 ns) and flat
timing out of unit 1 (+0.251 ns against +0.279 ns). The report FIFO's
``rpt_data`` registers still lie far from the ``rpt_*`` pins, at x = 867
to 1,155 um and y = 87 to 378 um.

Sign-off's own view of the final layout (``signoff run
signoff/ifd_dual.toml --only routing,grid,slack,clocks,electrical,macros``,
then ``--only slack`` again once the pending row was gone; no whole run)::

    PASS  grid         7 of 7 items passed, 50 s
    PASS  macros       15 of 15 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  slack        36 of 36 items passed, 195 s
            setup/func/slow_1p08V_125C 0.064512 ns (at least 0), u_jacobi.u_ctrl.gen_select_unit[1].gen_copy[2].column_y_copy_q[2]$_SDFFE_PP0P_/Q to u_jacobi.gen_unit[1].u_unit/read_data_y[16]
    figures: period_ns=5.88 setup_slack_ns=0.064512 hold_slack_ns=0.075659

The first of the two runs failed its slack check only on the pending row
``ifd_dual:slack:setup/func/slow_1p08V_125C``, under which nothing failed
any more; the row was removed. Sign-off's worst setup slack is 0.054 ns
under the flow's +0.119 ns. ``signoff/pending`` is now empty. The
whole sign-off run of the top was not made.

``.ci/run`` on a clean clone of cc6ce15 passed in 1,834 s and built the
same top (final DEF sha256 850c5789a471, T9's). In the same run the
one-unit product's synthesized netlist and final DEF were release 1.3's
(975a50d0c034 and 0506e180c35b). With the layout tool's own commands and
options moved into hooks (46eeaa3, 447d4c7), ``.ci/run`` on a clean clone
of 447d4c7 passed in 1,828 s, and every final DEF was the same as in the
run before: the one-unit base and respin (0506e180c35b, e021bd5bec44),
the partition and its respin (21c0e2d75b13, 3257b8465567) and the top.

What is open
------------

- The top's routed result moves by up to 1.2 ns between trials with
  small changes (section Estimates and routes), since its global routes
  detour round the loader channel and the repair at global route stops
  early.
- The layout scripts' port budgets at global route and at the routed
  repair are still read before any estimate or extraction is loaded; at
  the final report they are not.
- Whether the outline of 6.071 mm2 can be frozen; its start is now 63.0%.
- The whole sign-off run of the top, its supply sources and IR drop, its
  hand-off views and its respin.
