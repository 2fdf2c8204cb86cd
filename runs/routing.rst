Routing and the snapshot band
=============================

The layout is routed in four steps: global route on Metal1 to Metal5 with
the routes held to the tracks, setup and hold repair on the global routes
and antenna diodes (``6_1_groute``), detailed route (``6_2_route``),
repair of the last misses on the extracted routed database
(``6_3_eco``), and fill with plain fill cells, the final DEF and netlist
(``6_4_final``). The GDS is the routed DEF with the cells' and memories'
drawn layouts merged by KLayout (``flow/gds.py``).

Cause
-----

With the first floorplan, global routing found room only by leading nets
round, and slack on the global routes fell to -3.37 ns, most of it on the
snapshot reads, whose capture flops sat within 50 um of the macro pins.
The router reported that 2,028 nets must cross the edge of the band from
(0, 0) to (2,146, 310) um, across which it counts 2,184 tracks (its lines
are in ``tools/logs/routing.txt``).

Every net between the snapshot band and the rest of the core crosses the
band's top edge in the three gaps beside the macro rows: the west
corridor, the loader gap and the south-east corner. Counting the nets
that cross y = 310 um by where their pins below lie gave 1,587 nets: 540
from cells in the south-east corner, 448 from the loader gap, 311 from the
east snapshot channel, 184 from the west one and 154 from the corridor.
The placer had filled the corners with logic from above.

Fix
---

The corners beside the snapshot rows (west of the west pair and east of
the east pair, up to the accumulator column) hold no cells, so that their
tracks serve the channels and the loader. The outline computation counts
them as blocked, so the core keeps its 62% start (62.4%), and the die
grew from 4.608 to 4.721 mm2.

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS, before and after repair (ns)
     - routed WNS (ns)
     - after routed repair, setup / hold (ns)
     - router DRC
   * - corners open, routes on the tracks
     - -3.373, -0.069
     - -0.188
     - -0.164 / +0.054
     - 0
   * - corners open, routes off the tracks allowed
     - -1.956, +0.187
     - -0.221
     - +0.065 / +0.064
     - 0
   * - corners empty, routes on the tracks (kept)
     - -0.229, +0.189
     - -0.092 (TNS -0.258)
     - +0.064 / +0.047
     - 0
   * - the same with sign-off's parasitics, port buffers and held spares
     - -0.002, +0.070
     - -0.504 (TNS -24.7)
     - +0.034 / +0.063
     - 0

The first row's run shared its build folder with an earlier run that was
still finishing, so its routed-repair figure (-0.164 ns) is not certain;
its global-route and routed figures come from its own logs. The first
three rows were timed with the flow's quick extraction, before the change
below, and read about 0.4 ns better than sign-off would.

Routes off the tracks met timing, but only by putting upper-layer wires
between the tracks as a last resort, and one gcell edge stayed
short of a track. Two other tries did not help. A snapshot channel of
100 um in place of 70 um made the tightest area worse (125% of what the
detailed router can fill, 5.2% of the die above 100%). A partial blockage
of 50% over the channels pushed the loader's logic out, so placement
missed by 1.25 ns and global routing ended with congestion.

Sign-off's parasitics
---------------------

The first sign-off timing run on the routed layout read -0.390 ns of setup
at the slow corner where the flow read +0.064 ns::

    fail setup/func/slow_1p08V_125C: -0.39042 ns (at least 0), u_snapshot.shift_q[4]$_SDFFE_PP0P_/Q
        to u_snapshot.load_entry[20]$_SDFF_PP0_/D; 8 of 28943 endpoints miss, by 1.209 ns in all
    fail port_buffers: 108 ports meet logic with no buffer or pad between: chn_valid, reg_ack, ...

Sign-off takes the cuts' resistance from the technology LEF (20 ohm for
Via1 to Via4), where the platform's estimates give 2 ohm, extracts with
couplings, and spreads the capacitance by +12% at the slow corner and -12%
at the fast one. The flow's quick extraction for timing had none of the
three. With the kit's cut resistance alone that path read -0.059 ns; with
a full extraction written out and read back at 1.12 and 0.88 of its
capacitance, -0.404 ns, and the same 8 endpoints missed.

The flow now sets the kit's cut resistance wherever it reads the
constraints, reports routed timing from the spread extraction, and lets
the routed repair keep 12% of wire capacitance in hand. ``buffer_ports``
in placement gives each port its buffer. On the next layout sign-off
passed slack, electrical and clocks (below), with the flow's own figures
0.03 to 0.04 ns under sign-off's.

Congestion map
--------------

At the flow's settings the global route ends with no overflow on any
layer (the last run; the router's report is in ``tools/logs/routing.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - Metal1
     - 9.2%
     - 0
   * - Metal2
     - 26.8%
     - 0
   * - Metal3
     - 27.3%
     - 0
   * - Metal4
     - 36.3%
     - 0
   * - Metal5
     - 25.1%
     - 0

The tightest area, (1,123.2, 158.4) to (1,152.0, 187.2) um, is at 120% of
what detailed routing can fill, and 2.2% of the die is above 100%.

The router's running count in its last round reads otherwise
(6 tracks of overflow on 6 gcell edges), and the final report above shows none. We did not find out
which of the two the detailed router sees; it closed with no violation.

To see where it would overflow first, the tree of the run before was routed once more
with 10% of the tracks on Metal2 to Metal5 held back. The first overflow is
at the mouths of the snapshot channels. The loader gap's lines are all on
its east edge, where the east channel opens into it, and the lane-write
strip has none (the router's lines are in ``tools/logs/routing.txt``).


Of 277 overflowing tracks in that trial, 187 were in the snapshot
channels, 72 on the loader gap's east edge (37 gcell edges) and none in
the lane-write strip.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 on every layer
   * - detailed route
     - 0 violations, 87 to 107 s on four threads
   * - antennas
     - 0 net and 0 pin violations after the router's own cure
   * - setup, slow corner, sign-off's parasitics
     - +0.034 ns, TNS 0 (flow); sign-off below
   * - hold, both corners
     - +0.063 ns (flow)
   * - cell area, utilization
     - 3,406,437 um2, 74%
   * - die
     - 2,175.84 x 2,169.72 um (4.721 mm2)

Sign-off timing
---------------

``signoff run signoff/ifd.toml --only slack,electrical,clocks`` on the
layout of commit 86f2d44 (8 min 44 s)::

    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        30 of 30 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 522 s
    figures: period_ns=6.45 setup_slack_ns=0.041437 hold_slack_ns=0.049593

.. list-table::
   :header-rows: 1

   * - mode ``func``
     - slow
     - typical
     - fast
   * - setup slack (ns)
     - +0.041
     - +1.194
     - +1.735
   * - hold slack (ns)
     - +0.050
     - +0.095
     - +0.059
   * - ``clk`` mean arrival (ns)
     - 1.863
     - 1.197
     - 0.816

Clock skew reads 0.338 ns, port skew 0.136 ns and clock slew 63 ps at the
typical corner. The flow's own figures on the same layout were +0.034 ns
of setup and +0.063 ns of hold.

What is open
------------

The platform's view of the single-port memory states the read data's
capacitance limit as ``"6.4e-14"`` in picofarads, so the flow's repair
reports all 256 outputs over it and leaves them; sign-off reads the kit's
0.064 pF and passes them. The global router's tightest area stays at 122% of what
the detailed router can fill, so a small change of placement can decide
whether routing closes; the detailed router has closed every run since
the corners were emptied.
