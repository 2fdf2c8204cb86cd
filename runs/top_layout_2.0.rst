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

The layout picture (``doc/images/ifd_dual_layout.png``, ``make
dual-doc-image``) shows where the logic went: the store fills the band and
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

What is open
------------

- Setup at the top (-1.95 ns) and the report FIFO's outputs and clock
  slew. The next try should shorten the read path itself rather than the
  outline: the selects copied beside the store's columns (each copy
  loading an eighth of the store), and the excess test and report FIFO
  kept near their pins, with the blocked corner east of the snapshot band
  given back to them.
- Whether the outline of 6.071 mm2 at 61.8% can close; it is not frozen.
- The whole sign-off run of the top, its supply sources and IR drop, its
  hand-off views and its respin.
