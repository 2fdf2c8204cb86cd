Placement at full size
======================

The first layout of the whole block, with ROT_UNITS = 1 (125,954 cells at
synthesis), taken through floorplan, scan swap, global placement, scan
stitching and placement with timing repair (``make place``, four threads).
Timing is at the slow corner (1.08 V, 125 C) with 5% derates, 0.2 ns
setup uncertainty and ideal clocks.

Outline
-------

The floorplan script computes the core from the synthesized cell area,
counting each flop at the area of its scan flop:

- cell area 1,973,421 um2, at 62% utilization 3,182,937 um2;
- macros, halos, the gaps between the lane sandwiches and the monitor
  keep-out 1,297,354 um2;
- core about 4.48 mm2, made square because its side is larger than the
  1,990 um that the macro column needs.

The die is 2,146.08 x 2,147.04 um (4.608 mm2) and the core 2,116.32 x
2,116.80 um. The lane channels need only 36 um at 62%, but each carries
the read and write buses of two macros, so the script gives them a floor
of 120 um (the plan's first floorplan had 195 um).

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - placement before repair
     - -1.328
     - -265.9
     - the rotation unit's element update: the fanout tree of
       ``operand_y_q`` cost about 1.9 ns
   * - placement with setup repair (0.1 ns margin)
     - -0.059
     - -0.079
     - snapshot macro ``A_DOUT`` (5.44 ns clock-to-output) into
       ``u_snapshot.read_data_q``; lane 0's ``read_im_q``

The remaining misses are SRAM reads into their capture flops, which sit
one buffer from the macro pins. The plan's answer is to clock the macros
from an earlier point of the tree than the registers, which the clock tree
stage does next. The register clock has 9.3 ns of slack.

Utilization by region
---------------------

From ``scripts/check_floorplan.py`` on the placed design:

.. list-table::
   :header-rows: 1

   * - region
     - utilization
   * - lane channels 0 to 3
     - 67.6%, 73.0%, 69.4%, 69.7%
   * - Jacobi array
     - 67.0%
   * - west corridor
     - 61.9%
   * - lane-write strip
     - 63.8%
   * - loader gap
     - 60.9%
   * - snapshot channels
     - 65.7% (east), 62.1% (west)
   * - east strip
     - 62.7%
   * - south-east corner
     - 51.0%
   * - whole core
     - 65.9%

The check passed 104 items and failed none. Given a DEF with one macro
flipped and one cell moved into the monitor keep-out, it reported two
failures and exited 1.

What was tried and dropped
--------------------------

Fences for each unit were tried. The placer keeps every other cell out of
a fenced area, and only flops keep their unit's name after synthesis, so
the fences left the east strip at 35% and cost 0.05 to 1.1 ns. Without
them the report FIFO sits in the middle of the east side rather than by
its pins, and the snapshot capture flops are not at the macro pins.

Metal5 straps across the whole core were also tried. The grid generator
stopped, unable to repair all channels, so Metal5 straps lie only
over the memories, and the rails are fed from TopMetal1 by via stacks.

What was not done
-----------------

No clock tree, routing or hold analysis; no IR drop. The scan chains were
checked by the scan shift simulation (16 chains, 924 or 925 flops on
``clk`` and 76 on ``reg_clk``).

The memories' clock lead at placement
-------------------------------------

Placement timed the memories' reads with ideal clocks, so it repaired
against a tree without the lead that the clock stage gives the memories,
and ended at -0.043 ns on reads that the routed design met with room. The
ideal clock now carries the lead (``macro_clock_lead``, 0.5 ns) as a
negative latency on the memories' clock pins during placement
(``flow/place.tcl``, section MEMORY CLOCK LEAD, commit 90b96fe).

.. list-table::
   :header-rows: 1

   * - figure
     - without the lead
     - with the lead (90b96fe)
   * - placement's own worst setup
     - -0.043 ns
     - +0.234 ns
   * - routed worst setup, hold (layout tool)
     - +0.034, +0.063 ns
     - +0.059, +0.057 ns

The spare mix of commit 925cade changed the placement again, and its own
timing ended at -0.036 ns on a repair chain (``spare_cells.rst``, section
A BUF4 in every cluster).
