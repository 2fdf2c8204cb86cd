First floorplan of the two-unit top
===================================

We ran the top's floorplan (``make dual-floorplan``) on the netlist of
the top's first synthesis, at the outline of the Jacobi region's drawing
(die 2,624.16 x 2,249.10 um). The partition's floorplan abstract did not
exist yet. For this run only, an abstract of the drawing's provisional
size was written into the build folder and not committed: 1,300 x 600 um,
the 328 signal pins of the partition's synthesized netlist along its north
edge on Metal2 and Metal4, TopMetal1 supply straps on the top's positions,
and Metal1 to Metal5 blocked. Every figure below rests on that stand-in.

What the run placed:

- the 12 memories at release 1.2's places and orientations (lane channels
  120.96 um, the same floor as release 1.2);
- ``gen_unit[0]`` at (1,143.84, 374.22) um upright and ``gen_unit[1]`` at
  (1,143.84, 1,602.72) um mirrored about the x axis, both pin edges facing
  the store band, with a 10 um halo;
- the monitor keep-out at (1,400, 1,350) um inside the store band, and the
  pins on the edges that release 1.2 uses.

The grid generator ended the top's TopMetal1 straps about 3.3 um short of
each partition, so the partitions' straps were left unconnected::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 2 block pins.

The straps do lie on the same positions (a VSS strap at 1,179.12 um on
both sides of the edge), so the floorplan now draws each end on to the
partition's edge. It joined 172 ends, and the grid check then reports
every VDD and VSS shape connected (PSM-0040). Note that a partition
mirrored about the x axis keeps its straps' x positions, so the stacked
arrangement needs no half-pitch shift.

.. list-table::
   :header-rows: 1

   * - run
     - strap ends joined
     - grid check
   * - before
     - 0
     - two partitions cut off on each net
   * - after
     - 172
     - all shapes connected on VDD and VSS

Placement and global route
--------------------------

We then ran the one-unit product's scan swap and global placement on the
top unchanged (``make dual-global``, 13,034 flops swapped, global placement
36 s on four threads), and a global route of that placement with every
track available, as a probe that is not part of the flow (40 s). The
placer reports 61.3% utilization of the movable area after macros,
partitions and halos::

    [INFO GPL-0019] Utilization:                    61.297 %
    [INFO GPL-0047] Routing estimate: top 1% at 1.572 of the target, top 5% 1.128 horizontal, 1.490 vertical

The store band did not fill to the 95% of the drawing, because the placer
spread the Jacobi logic into the free areas around it:

.. list-table::
   :header-rows: 1

   * - region
     - cell area (um2)
     - share of the region
   * - store band (keep-out removed)
     - 593,496
     - 64.8%
   * - loader channel
     - 77,662
     - 52.5%
   * - north-west corner
     - 139,943
     - 70.2%
   * - west of unit 1
     - 84,016
     - 56.8%
   * - east strip
     - 180,030
     - 60.0%

The global route did not converge::

    [INFO GRT-9011] Tightest area (2016.0, 1771.2) (2044.8, 1800.0) um: 261% of what detailed routing can fill; 16.5% of the die is above 100%.
    Total          4290688       1517411           35.37%             8 /  8 / 12236

Of the 9,710 congested cells of its report, 5,657 lie over the upper unit
and 2,612 over the lower unit, where the partition leaves no signal track,
and only 384 in the store band. The nets over the upper unit include the
store's own flops (for example ``gen_row[7].gen_column[7].a_q[11]``) and
``clk``. The placer had put 514 store flops and 339 cells of the
accumulator control in the north-west corner and 93 store flops in the
20 um channel north of the upper unit, and their nets to the store band
and to the east strip were routed across the partition. The cause is the
floorplan: everything that runs east and west in the upper half of the die
must pass through the store band or the north channel, and the placer does
not see that a partition takes every signal track.

As a second probe, we blocked the north-west corner and the north
channel for cells and placed again. The congested cells of the global
route fell from 9,710 to 4,014, those over the upper unit from 5,657 to
856, while those over the lower unit stayed at 2,775. The placer's
utilization rose to 67.1%, outside the 62% +/- 2 target, so this is not a
fix but a confirmation of the cause. The nets over the lower unit are the
next to trace; they can only run between the snapshot band and the store
band through the loader channel or the 20 um channel south of the unit.

.. list-table::
   :header-rows: 1

   * - probe
     - placer utilization
     - congested cells
     - over unit 1
     - over unit 0
     - in the store band
   * - drawing as it stands
     - 61.3%
     - 9,710
     - 5,657
     - 2,612
     - 384
   * - north-west corner and north channel blocked
     - 67.1%
     - 4,014
     - 856
     - 2,775
     - 242

Not run: the fix, which keeps the store and the control's cells out of the
north-west corner and the north channel (or widens that channel for the
register port's nets), and a second global route. Spares, stitching,
legalization and the clock tree were not run either, and nothing was
timed, because the partition had no timing view (the placer's worst slack
of -8.07 ns is not a figure of the design). The outline stays unfrozen.
The pictures were made from the DEFs with the layout viewer and not
committed, because they show the stand-in abstract.

With the partition's abstract
-----------------------------

The partition's floorplan abstract then arrived (1,420.80 x 589.68 um,
323 pins on its south edge). The drawing was redone from it, the units'
orientations were swapped so that both pin edges still face the store (the
lower unit mirrored, the upper unit upright), and the partitions' origin
was put on a whole strap pitch (1,149.12 um). The partition's own straps
begin 14.9 um inside its outline, so the first floorplan failed its grid
check (``[ERROR PSM-0069] Check connectivity failed on VDD``, both units cut
off), which also showed that the check stops the flow. The strap ends are
now drawn on to the partition's straps, 184 ends, and every VDD and VSS
shape is connected (PSM-0040). The die is 2,749.92 x 2,207.52 um.

.. list-table::
   :header-rows: 1

   * - probe
     - placer utilization
     - congested cells
     - over unit 1
     - over unit 0
     - in the store band
   * - partition's abstract
     - 61.2%
     - 4,751
     - 1,447
     - 2,900
     - 199

::

    [INFO GRT-9011] Tightest area (331.2, 662.4) (360.0, 691.2) um: 435% of what detailed routing can fill; 12.3% of the die is above 100%.

The store band holds 66.9% of its area in cells after global placement,
the north-west corner 67.6%. The global route still overflows, now mostly
over the lower unit, and its tightest area lies over the lowest lane's
real macro. Neither was traced further. Global placement took 19 s and the
probe's global route about 40 s on four threads.

Cause of the probe's overflow
-----------------------------

We traced the probe above (4,751 congested cells, 12.3% of the die above
capacity) from its congestion report and the placed DEF. Of the 4,751
cells, 4,728 have a capacity of zero, so they lie over a memory or a
partition, where no signal track is free. Over the units the overflow runs
mostly vertically (2,126 of the 2,900 cells over the lower unit, 1,246 of
the 1,447 over the upper unit), and by layer it sits on Metal2 (3,384 of
6,799 overflowed edges) and Metal4 (1,560). Few nets actually cross a unit:
only 4 nets have pins both south and north of the lower unit and more than
100 um inside its x span, and none cross the upper unit.

The nets over the units end on cells that global placement left inside
the units' outlines. The global placement DEF holds 706 standard cells
whose origin lies on a block: 275 on the lanes' ``u_sum_re`` memories, 158
on the ``u_sum_im`` memories, 115 on the snapshot memories and 158 on the
two partitions (25 of them store flops, for example
``gen_row[7].gen_column[7].v_q[10]``). Global placement is not legal and
lets cells overlap fixed blocks, which legalization then moves off. The
probe routed them where they stood, so every pin of such a cell drew wires
into a block. The tightest spot, 435% at (331.2, 662.4) um, is over lane
0's ``u_sum_re`` memory, where cells sat on the memory itself. The cause is therefore the probe, not the partitions' channels or
the pin side. After legalization no cell is left on a block.

The change is the probe itself. ``flow/dual/probe_route.tcl`` (``make
dual-probe-route``, outside the flow and CI) legalizes the global placement
with ``detailed_placement`` and then global-routes it with every track
offered, as before. The floorplan is unchanged, so its utilization (61.2%
at the placer) and the die (2,749.92 x 2,207.52 um, 6.07 mm2) stand, and
``make dual-global`` was rerun and found up to date. Legalization moved
cells by 2.5 um on average and 309.5 um at most and raised the half-perimeter
wirelength by 1%. The routed wirelength went from 12,503,047 um to
12,678,433 um.

.. list-table::
   :header-rows: 1

   * - probe on the global placement
     - congested cells
     - over unit 0
     - over unit 1
     - in the store band
     - overflowed edges
     - tightest area
     - die above 100%
   * - as placed
     - 4,751
     - 2,900
     - 1,447
     - 199
     - 6,799
     - 435%
     - 12.3%
   * - legalized
     - 3
     - 0
     - 0
     - 0
     - 3
     - 140%
     - 11.4%

::

    [INFO GRT-9011] Tightest area (57.6, 1843.2) (86.4, 1872.0) um: 140% of what detailed routing can fill; 11.4% of the die is above 100%.
    Total          4385957       1375908           31.37%             1 /  0 /  3

What is open. The three remaining cells are horizontal Metal1 edges
between the west pins and lane 3's memories (x 57.6 um, y 1,843 um).
The router still reports 11.4% of the die above what detailed routing can
fill. The congestion report lists only overflowed cells, so we did not map
where that demand lies, and no floorplan change was tried against it. The
layout picture of the global placement (made with the layout viewer, not
committed) shows the blocks and straps but not the spilled cells at that
scale, so the counts above come from the DEF. Spares, stitching, the clock
tree and the flow's own global route were not run.
