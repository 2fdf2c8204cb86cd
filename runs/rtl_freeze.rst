RTL freeze
==========

The first full pass (spare cells, clock tree, routing, GDS and two whole
sign-off runs, ``signoff_first.rst`` and ``signoff_second.rst``) called for
no change of the RTL: the bench, gate simulation of the synthesized and
final netlists, equivalence, the RTL check and the crossings all pass, and
the timing misses of the first run were fixed in the layout. The RTL is
therefore frozen as it stands at commit b0abe71 (the last commit that
touched ``rtl/``). A later RTL change needs a reason from a report, a
review or a failing test.

Outline
-------

The outline is computed by ``flow/floorplan.tcl`` from the synthesized
netlist of the frozen RTL (ROT_UNITS = 1, 125,954 cells):

- standard cells, each flop at its scan flop's area: 1,973,421 um2, which
  needs 3,182,937 um2 of core at 62% utilization;
- macros with their 5 um halos, the gaps between lane sandwiches, the
  monitor keep-out and the empty corners of the snapshot band: counted as
  blocked;
- the core is made square, because its side is larger than the height of
  the macro column.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width
     - 2,175.84 um
   * - die height
     - 2,169.72 um
   * - die area
     - 4.721 mm2 (limit 7 mm2)
   * - starting utilization
     - 62.4%

From now on CI runs the flow at full size through detailed routing and
the GDS, ``signoff run --early`` on the placed design, the equivalence
proof, and the sign-off command's lock, design, bench, coverage and
mutant checks.
