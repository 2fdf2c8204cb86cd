First synthesis of the two-unit top
===================================

We synthesized the top of the two-unit derivative (module ``ifd`` with the
define ``ROT_UNITS=2``) at the slow corner with a 5.88 ns clock, on four
threads, with the project's synthesis script. The rotation unit was read
as an empty instance (``make dual-synth``), so the counts below are the
top alone with its two unit instances as boxes. For comparison the same
RTL was synthesized flat at two units (``make dual-synth-flat``). Both
runs were made at commit a954c00 into ``build/ifd_dual``.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2, macros included)
     - synthesis estimate at 5.88 ns
   * - top, units as boxes
     - 93,071
     - 13,034
     - 2,539,347
     - missed by 0.05 ns
   * - flat, two units
     - 176,718
     - 15,516
     - 3,473,378
     - missed by 0.02 ns

The top's count holds the 12 macros and the two unit instances, so it has
93,057 standard cells. The flat netlist holds 83,649 cells more, which is
41,825 for each unit against the 40,342 of the unit synthesized alone.
The difference is logic at the boundary that the flat run optimizes
across. The registers of the two units (2,482) match twice the 1,241 of
the unit alone.

The top's worst estimated path runs from the first unit's ``write_tag``
output to a working-matrix flop of the store. Its start is the box's
output, which the synthesis tool times from an assumed 0.4 of the period
for lack of a timing model, so that miss says nothing yet about the
boundary budget.

Areas for the floorplan
-----------------------

The standard cells of the top take 1,396,492 um2, and 1,586,772 um2 with
every flop counted at its scan flop's area (12,884 ``sg13g2_dfrbpq_1`` at
63.50 instead of 48.99 um2 and 150 ``sg13g2_dfrbpq_2`` at 72.58 instead of
50.80 um2). The netlist is flat below the top, so its logic cells carry no
unit name. We therefore took the units outside the Jacobi array from
release 1.2's area table at synthesis (they did not change), raised by
their flop counts in this netlist at the scan flops' area, and gave the
rest to the Jacobi array:

.. list-table::
   :header-rows: 1

   * - group
     - area (um2, scan flops)
   * - accumulator lanes
     - 199,662
   * - snapshot buffer
     - 151,323
   * - excess test
     - 124,047
   * - report FIFO
     - 78,720
   * - ingest
     - 66,278
   * - registers, register port, accumulator control, reset synchronizers
     - 88,641
   * - Jacobi array without its units (store, control, unit copies)
     - 878,100

The Jacobi array's figure is an estimate, since it takes the remainder.
Without the scan flops' extra area (6,609 flops, 95,930 um2) it is about
238,700 um2 more than release 1.2's store and control at synthesis
(543,462 um2), which is the store's second set of read and write ports.

Not run
-------

No equivalence proof of the top was run, and the flat netlist is only a
count. The partition's own synthesis is not part of this record.
