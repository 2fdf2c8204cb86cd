Metal5 straps over the whole core
=================================

The plan's grid has Metal5 horizontal straps over the whole core, with the
TopMetal1 vertical straps as the supply pins. The grid in use has Metal5
straps over the memories only, and the rails reach TopMetal1 by via
stacks. The placement record saw the grid generator stop, unable to
repair all channels, on the whole-core straps, and we tried
again on the floorplan stage alone.

.. list-table::
   :header-rows: 1

   * - core grid
     - memory grid
     - result
   * - Metal5 straps, rails joined to Metal5 only
     - Metal5 straps
     - stopped: channels of Metal1 over the full width of the core beside
       every memory row, for VDD and VSS
   * - as above, and rails joined to TopMetal1 too
     - Metal5 straps
     - stopped: 15 um bands of VSS rails east of the east snapshot pair
       and east of the monitor
   * - as above
     - Metal4 to Metal5 joins only
     - stopped: the same VSS bands
   * - as above, and Metal4 to Metal5 joins in the core grid
     - none
     - stopped: no Metal4 shapes in the core grid

The straps run parallel to the rails, so a rail meets a Metal5 strap only
where the two overlap, and a rail's via stack to TopMetal1 cannot pass a
Metal5 strap of the other net above it. The generator then finds rails in
the bands under the VDD straps with no way up.

The grid was left as it is. The static drop with the chip's TopMetal2
crossings as the only sources (``[power]`` in the sign-off configuration)
has not been computed, since only the full sign-off run judges it.
