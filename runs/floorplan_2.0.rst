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

Not run: scan swap, spares, placement, the congestion map and global
route. The store band's local density (95% of its area for the Jacobi
logic) is therefore not yet judged, and the outline stays unfrozen. The
picture was made from the floorplan DEF with the layout viewer and not
committed, because it shows the stand-in abstract.
