Integration notes
=================

Kenai-ifd is delivered as one flat hard block for the payload monitor
ASIC. These notes are for the chip's floorplan, supply and timing. The
ports and registers are in :doc:`interface`.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``chn_valid``, ``chn_ready``, ``chn_data[199:0]`` along the middle,
       in beam order; ``clk`` and ``rst_n`` at the centre of the edge
   * - east
     - ``rpt_*`` in the lower half; ``reg_*`` and ``reg_clk`` in the upper
       half
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

Every signal pin is on Metal2 to Metal5, inside the block's signal layers.

Port budgets
------------

The block is timed with these external delays, counted from the mean
arrival of its own clock at the registers that face the port. The chip
must meet them. In ``shift`` the functional ports keep their budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - drive and load
   * - ``chn_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
     - driven by ``sg13g2_buf_4``, 10 fF load
   * - ``rpt_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``reg_*``
     - ``reg_clk``
     - 8 ns
     - 8 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - a quarter of the period: 1.62 ns in ``func``, 10 ns in ``shift``
     - the same
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - a quarter of the period: 5 ns in ``func``, 10 ns in ``shift``
     - the same
     - ``sg13g2_buf_4``, 10 fF

``reg_clk`` is asynchronous to ``clk``. The only paths between them are the
register port's synchronized levels and held fields, which the block
bounds internally.

Monitor keep-out
----------------

The total-dose and process monitor sits in a 150 um square whose lower
left corner is at (1,400, 1,350) um from the block's lower left corner. The
block keeps a 10 um halo around it. No cell, signal wire or supply wire of
the block lies inside the square and halo on Metal1 to TopMetal1, because
the chip feeds the monitor from TopMetal2.

Supply
------

The block's grid is Metal1 rails fed by via stacks from TopMetal1 vertical
straps, with Metal5 straps over the memories, where they cross the SRAMs'
Metal4 supply pins. The TopMetal1 straps are the block's supply pins. The
plan also had Metal5 straps across the whole core; the grid generator
could not place their vias beside the rails' via stacks, and they are not
built yet (see the runs record on the Metal5 straps). TopMetal2 belongs to the
chip: its VDD and VSS straps cross the block every 200 um, and the block's
static drop is judged with the crossings of those straps with the block's
TopMetal1 straps as the only sources. We took the chip's straps as
horizontal, VDD from y = 100 um and VSS from y = 200 um, each every
200 um (382 VDD and 357 VSS crossings); the chip must confirm this. The block is one level, so the whole
3% static drop limit is its own share, and the chip's grid above
TopMetal1 must be budgeted separately.

Clocks and test
---------------

``clk`` enters at the west edge and is balanced over the whole block.
``reg_clk`` enters at the east edge and clocks only the register port's
front end. In scan shift both clocks run at 40 ns with ``scan_mode`` and
``scan_en`` at 1, and the 16 chains shift from ``scan_in`` to
``scan_out``. The register domain has its own chain.
