Rebuild by content
==================

Each layout stage now depends on a stamp of the checksums of its inputs,
the stamp of the stage before and the settings it reads (the thread count
of the layout steps, and for synthesis the unit count and its threads).
A stamp is rewritten only when that content changes, so dates no longer
decide what is redone.

We showed both cases once on commit 9a0637a, in a fresh clone whose
``build/`` held a copy of the layout that ``make gds`` had built in the
main checkout.

.. list-table::
   :header-rows: 1

   * - case
     - stages redone
   * - ``make gds`` in the fresh clone, every file newer than the build
     - none
   * - ``touch flow/place.tcl``, then ``make gds``
     - none
   * - one comment line of ``flow/place.tcl`` changed, then ``make gds``
     - placement, clock tree, global route, route, routed repair, final
       and GDS (``4_4_placed changed`` to ``gds changed``)

The stages before placement kept their databases. The rebuilt final DEF
is the same as the kept one apart from its header (equal SHA-256 over the
lines without comments), with setup +0.059 ns and hold +0.057 ns in the
final stage's own timing, as before. The stages took 64, 242, 105, 177,
97 and 36 s at 4 threads, with other runs sharing the machine.
