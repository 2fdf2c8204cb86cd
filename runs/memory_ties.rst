Shared tie cells on the memories
================================

The twelve memories have 2,856 inputs that stay constant in the function:
the BIST inputs, the write side of port A and the read enable of port B
of the two-port macros are low, and the bit masks and the ``A_DLY`` and
``B_DLY`` delay selects are high. Synthesis drives them from its two tie
cells, global placement builds buffer trees behind these, and in release
1.1 placement's repair removed the 606 buffers that fed only memory pins
and gave each of the 2,856 pins a tie cell of its own (2,858 tie cells
with the two of synthesis, 20,742 um2, beside the 1,320 tie cells of the
spare clusters).

The runs were made on release 1.1's flow (9fa8729) before the 170 MHz
grade; the main line carries the change as 6df3067, on the flow of the
grade, and ``speed_grade.rst`` gives the integrated layouts.

.. list-table:: Constant pins of each memory
   :header-rows: 1

   * - memory
     - count
     - tied low
     - tied high
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - 188
     - 66
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 141
     - 65

All pins of both macros lie on one edge, which faces its lane or snapshot
channel. Within the bit slices, eight neighbouring constant pins span 19
to 40 um where they are tied low and 56 to 79 um where they are tied high.

Change
------

``flow/memory_ties.tcl`` runs at the start of placement's repair step. It
takes the memories by master, follows each input's net back through
buffers and inverters to a tie cell, and groups the constant pins by
memory, value and pin edge. A group holds at most eight neighbouring pins
(``tie_fanout``, the fanout limit of the constraints and of the library)
within 20 um of the group's middle (``tie_reach``). Each group gets one
tie cell on the row in front of its middle, outside the halo. The tie cell
and its net are ``dont_touch``, so the repairs leave them, and the buffers
that now drive nothing are removed. The spare clusters' tie cells and nets
are not touched.

A shared tie's wire runs along the pin edge on the channel tracks on which
the data nets turn into the pins, which is why the reach is kept short.
Across the reach the count changes little:

.. list-table::
   :header-rows: 1

   * - reach (um)
     - tie cells
     - farthest pin, tie on the nearest free site of the floorplan (um)
   * - 20 (kept)
     - 444
     - 29.8
   * - 30
     - 392
     - 39.8
   * - 40
     - 372
     - 49.1
   * - no bound
     - 372
     - 86.6

Result
------

Both columns are ``make gds check stage-check route-check`` with four
layout threads: release 1.1's flow on 9fa8729 (its figures are those of
the release record) and the change on 6df3067.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 flow
     - shared ties
   * - tie cells after placement, spares' apart
     - 2,858
     - 446
   * - their area
     - 20,742 um2
     - 3,237 um2
   * - tie cells in the routed netlist, spares' apart
     - 2,858
     - 446
   * - spare tie cells
     - 1,320
     - 1,320
   * - memory pins on one tie, at most
     - 1
     - 8
   * - farthest pin from its tie, routed
     - beside its pin
     - 52.6 um (mean 19.3, 2,671 of 2,856 within 30)
   * - starting utilization (``make check``)
     - 62.4%
     - 62.4%
   * - placed utilization
     - 69.5%
     - 69.4%
   * - setup after placement, clock stage
     - +0.237, +0.198 ns
     - +0.273, +0.123 ns
   * - global route, tightest area
     - 122%, 3.6% of the die above 100%
     - 123%, 4.1%
   * - routed setup, hold
     - +0.032, +0.042 ns
     - +0.038, +0.063 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - repair buffers, routed
     - 27,663
     - 29,489
   * - routed standard-cell area (``make area``)
     - 2,231,220 um2
     - 2,238,088 um2

The starting utilization does not move, because the tie cells of release
1.1 were made after the floorplan that it counts. The saving shows in the
tie class at every stage, but in this run the repair buffers end 1,826
higher than in release 1.1's run, most of them added on the global routes
(1,863 there against 224), so the routed standard-cell area ends 6,868 um2
higher. ``make area-check`` then fails on the repair buffers as well
(29,489 against release 1.0's 29,329), beside the area ratio that
``signoff/pending`` already lists (0.9974 against at most 0.98).

A second run of every layout step on 6df3067 gave the same final DEF and
netlist, byte for byte. Other checks on that layout: ``make spares``
passed (3,630 spare cells are 2.30% of 157,714 instances, every spare
input tied, worst distance 124.6 um), ``make equiv-layout`` proved the
routed netlist equal to its synthesis with the memories compared at their
pins, and ``signoff run signoff/ifd.toml --only electrical`` passed its
19 items (slew, capacitance and fanout in both modes at three corners, and
the port buffers).

Layouts that missed
-------------------

We first made the tie cells in the floorplan, held on free sites before
global placement, and then at placement with reaches of 30 and 40 um.
Each change of the netlist gives the placer and the repairs another draw,
and these missed in the rotation unit and at the mouths of the snapshot
channels. The record Routing and the snapshot band (section What is open)
already finds that a small change of placement decides whether routing
closes.

.. list-table::
   :header-rows: 1

   * - where made, reach
     - tie cells
     - clock stage (ns)
     - routed setup (ns)
     - design area (um2)
   * - floorplan, 30 um
     - 392
     - +0.186
     - global route ended with 8 gcell edges over (Metal4, east snapshot pair)
     - not routed
   * - floorplan, 40 um
     - 372
     - -0.085
     - -0.454
     - 3,374,687
   * - placement, 30 um
     - 392
     - +0.140
     - -0.067
     - 3,399,829
   * - placement, 40 um
     - 372
     - +0.168
     - -0.027
     - 3,391,544
   * - placement, 20 um (kept)
     - 444
     - +0.123
     - +0.038
     - 3,380,948

The design area is that of the final step's report, macros included
(release 1.1's run: 3,374,081 um2). The worst paths of the three that
missed routed setup end on rotation-unit registers (``angle_y_q`` and
``phase_x_q`` of ``u_jacobi.gen_unit[0].u_unit``), away from the memories.

Open
----

- The tie saving is smaller than the spread of the repairs between runs,
  so a single run does not show it in the routed area.
- Synthesis' two tie cells still drive the unused asynchronous resets
  (``RESET_B``) of the 13,948 flops and 31 data inputs of flops, through
  2,569 buffers and inverters (17,328 um2) in the routed layout. Shared tie
  cells there would take about 1,750 cells; this was not tried.
- The respin on this layout (``make eco-check eco-spares``) rewired its
  63 nets with no instance changed, met setup (+0.042 ns) and hold
  (+0.064 ns), and used exactly the 40 spare inputs that the spare map
  expects, but its router left two Via2 cut-spacing violations between
  ``VSS`` and ``net8272`` at (817.2, 604.5) um, beside lane 0's real
  macro, and one antenna violation, so ``make eco-check`` fails. That net
  is a snapshot sum of 590 um and no memory tie lies near it. The respin's
  sign-off and its layer XOR were not run.
- No whole sign-off was run on this layout.
