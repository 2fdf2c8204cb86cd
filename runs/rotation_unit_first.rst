Rotation unit partition, first layout
=====================================

The first layout of ``ifd_rotation_unit`` ran from the partition's own
synthesis to fill in ``build/ifd_rotation_unit`` (``make unit-final`` on
branch ``unit-flow``, 4 threads). The RTL is that of main at e5f6e0f, in
which some of the partition's inputs still feed logic directly rather than
a register at the pin.

Outline and congestion
----------------------

The floorplan gave a die of 1,420.80 x 589.68 um and a starting utilization
of 61.8% (specification, section Rotation unit partition). After global
placement, spare cells (1,176 in 84 clusters), the two-chain stitch (662 and
663 flops) and placement repair, the cells fill 69% of the core. Global
routing ended with no overflow, the tightest area at 97% of what detailed
routing can fill, and 23.5% of the routing resources in use. The layout
picture of the global-routed partition (``flow/rotation_unit/picture.tcl``)
shows the cells spread over the whole core with no empty region, so the
floorplan was kept and detailed routing was run on it.

Timing
------

The worst path at placement runs from the input ``turn_offset[3]``, at its
budget of 3.6 ns, through eleven cells of logic to ``angle_x_q[15]``::

    3.600    3.600 ^ input external delay
    0.126    3.753 ^ input7189/X (sg13g2_buf_16)
    ...
    5.313  data arrival, 0.015 slack (MET)

This is the class of path that registering every input at its pin removes.
After detailed routing and extraction the worst setup slack was -0.206 ns
(TNS -3.239 ns), and the routed repair closed it to +0.031 ns with one
buffer inserted.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - run time
   * - synthesis
     - 40,439
     - estimate +0.02
     -
     -
     - under a minute
   * - placement, before repair
     -
     - -1.166
     - -314.818
     - not timed
     - 15 s with repair
   * - placement
     - 47,253
     - +0.015
     - 0.000
     - not timed
     -
   * - clock tree
     - 47,528
     - -0.067
     - -1.184
     - +0.100
     - 23 s
   * - global route, after repair
     - 47,725
     - +0.117
     - 0.000
     - +0.100
     - 12 s
   * - detailed route, extracted
     - 47,725
     - -0.206
     - -3.239
     - +0.107
     - 23 s
   * - routed repair and fill
     - 47,726 (80,403 with fill)
     - +0.031
     - 0.000
     - +0.108
     - 29 s

Slack is the layout tool's own, with both corners loaded. The detailed
router reported no violations and the antenna check none.

The clock tree has 213 buffers, and its builder reported a latency of 0.91
to 0.95 ns over the leaves. The final latency report spreads from 0.34 ns
(``spare_24_flop_0``) to 0.99 ns, a skew of 0.65 ns, which is not yet
explained: the spare flops on the ungated clock are the earliest sinks.

Checks
------

Sign-off's timing groups on the routed partition (``signoff run
signoff/ifd_rotation_unit.toml --only slack,electrical,sdc,constrained
--out build/so_unit_t``) passed all four (slack 30 of 30, electrical 19
of 19, sdc 20 of 20, constrained 19 of 19):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.045
     - +0.270
   * - func
     - typical
     - +0.810
     - +0.188
   * - func
     - fast
     - +1.246
     - +0.107
   * - shift
     - slow
     - +28.159
     - +0.270
   * - shift
     - typical
     - +28.793
     - +0.188
   * - shift
     - fast
     - +29.154
     - +0.107

The worst setup path at the slow corner still runs from ``turn_offset[3]``
to ``angle_y_q[6]``. The early run on the placed DEF passed sdc,
constrained and exceptions. The partition's floorplan check
(``make unit-check``) passed every item, and it failed as it should on a
settings copy with the straps at 15.12 um and on a DEF copy with one pin
moved to the north edge.

A clean ``make ci-unit UNIT_BUILD=build/ci_unit`` (synthesis, layout to
fill, floorplan check, early run, routed check and views, 4 threads) took
147 s, and its final DEF was byte for byte the one above.

Not run
-------

The partition's whole sign-off, its bench (which needs the bench's case
folder define), and the flat timing of both instances at the top were not
run.
