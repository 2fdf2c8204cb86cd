First synthesis and the choice of ROT_UNITS
===========================================

We synthesized the whole RTL at the slow corner (1.08 V, 125 C) with a
6.45 ns clock, once for each rotation-unit count that could come near the
planned size, with the project's synthesis script (``tools/synth.tcl``,
given the unit count) on four threads. The counts include
the 12 SRAM macros and every register (registers keep their names for the
equivalence and RTL checks).

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - cells
     - registers
     - area (um2, macros included)
     - synthesis estimate at 6.45 ns
   * - 1
     - 125,930
     - 13,939
     - 2,897,218
     - met, 0.004 ns to spare
   * - 2
     - 182,760
     - 15,044
     - 3,524,108
     - missed by 0.14 ns

Four units were not run as a whole design. The Jacobi array alone came to
263,818 cells with four units in a unit synthesis, so the block would be
near 300,000 cells, twice what sign-off handles at 130 nm on this machine.

The plan sizes the block by ROT_UNITS, choosing the count that comes
nearest 110,000 cells. That is one unit (125,930), so the RTL's default is
ROT_UNITS = 1. With one unit the decomposition takes 4,993 cycles a channel
(bench figure ``channel_cycles``, sign-off bench run of commit 631e7e3),
and channel_cycles x ROT_UNITS = 4,993 meets the limit of 8,800. The
shortest window is 1,024 vectors per channel.

Where the cells are
-------------------

The unit syntheses behind this (each unit alone, same corner and clock)
show why the count is above the plan's estimate.

.. list-table::
   :header-rows: 1

   * - part
     - plan's estimate
     - measured
   * - one rotation unit
     - 13,000
     - 41,854 (the twelve products of the element update are 27,800)
   * - matrix store with one unit
     - 21,000
     - 38,799
   * - four accumulator lanes
     - 16,000
     - 13,040
   * - everything else
     - 21,000
     - about 21,300

The rotation units apply each rotation by multiplication rather than by
micro-rotation pipelines (see the review table, row A2), which is what
makes a unit three times the plan's estimate. The matrix store is larger
than estimated because each of its read paths can reach any of the 128
complex elements of A and V, about 7,600 cells a path.

What was not done
-----------------

The four-unit design was not synthesized whole. The synthesis estimate is
not a layout figure; placed timing is in the placement record.
