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

The block is timed with ``clk`` at 5.88 ns (170 MHz), and serves a chip
that runs it at any period up to 6.45 ns (155 MHz). The budgets below are
in nanoseconds and do not change with the period, so a slower chip only
gains. They are external delays, counted from the mean arrival of the
block's own clock at the registers that face the port, and the chip must
meet them. In ``shift`` the functional ports keep their budgets.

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
     - a quarter of the period: 1.47 ns in ``func``, 10 ns in ``shift``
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
plan also had Metal5 straps across the whole core; they ran parallel to
the Metal1 rails, so the grid generator could not join them, and the
block is built and signed off without them (the specification, section
Power grid). TopMetal2 belongs to the
chip: its VDD and VSS straps cross the block every 200 um, and the block's
static drop is judged with the crossings of those straps with the block's
TopMetal1 straps as the only sources. We took the chip's straps as
horizontal, VDD from y = 100 um and VSS from y = 200 um, each every
200 um (382 VDD and 357 VSS crossings); the chip must confirm this. The
block is one level, so the whole 3% static drop limit is its own share,
and the chip's grid above TopMetal1 must be budgeted separately.

The block holds no metal fill. The sign-off command's DRC of the block
does not check density (its report notes so), so the chip's fill and its
density check cover the block's area, the monitor keep-out included.

Clocks and test
---------------

``clk`` enters at the west edge and is balanced over the whole block.
``reg_clk`` enters at the east edge and clocks only the register port's
front end. The two clocks are asynchronous, and the chip may run
``reg_clk`` at any rate up to 50 MHz, and may stop it between accesses,
with ``reg_req`` and ``reg_ack`` low, though not during the power-up
reset.

Each memory's clock pins have a tap of their own on the tree, so that its
reads of up to 5.6 ns at the slow corner still reach the registers that
capture them within 5.88 ns. The lead is the capture registers' earliest
clock less the memory's latest, both at the slow corner with their
derates, and it is at least 0.7 ns for every memory (the clock report's
``memory lead`` lines, held by ``make route-check``). Where the tree had no
tap early enough, the capture registers take their clock through buffers
of their own; that is why the register pins' latest arrival lies 1.17 ns
above their mean. On the final layout of release 1.2 (af30828, byte for
byte the layout of trial j3), the least lead is 0.881 ns and the largest
1.414 ns. The lead lies inside the block and is
carried by the timing views, so the chip does nothing for it, but it must
not balance the block's clock pin against the memories' own latency.

.. list-table:: Clock arrival at the sinks, final layout of release 1.2 (the layout tool's final report)
   :header-rows: 1

   * - clock and sinks
     - slow corner (ns)
     - fast corner (ns)
   * - ``clk``, 14,436 register pins
     - 2.135 to 3.441, mean 2.276
     - 0.838 to 1.266, mean 0.908
   * - ``clk``, 20 memory clock pins
     - 0.634 to 1.888, mean 1.164
     - 0.279 to 0.751, mean 0.471
   * - ``reg_clk``, 76 register pins
     - 0.324 to 0.328
     - 0.134 to 0.141

Each domain has its own active-low reset, synchronized inside the block:
``rst_n`` for the ``clk`` domain and ``reg_rst_n`` for the register port.
Each passes a two-flop synchronizer, so the clock must run during reset.
Either reset may be applied alone in operation. At power-up and after
scan shift, ``reg_rst_n`` must be low for at least three ``reg_clk``
cycles, with ``reg_clk`` running, before ``rst_n`` rises. The edges on
which each reset acts, and the outcomes for an access that a reset meets,
are in :doc:`interface` (section Register port).

In scan shift both clocks run at 40 ns with ``scan_mode`` and ``scan_en``
at 1, every clock gate is open, and the 16 chains shift from ``scan_in``
to ``scan_out``. The spare flops are on the chains.

.. list-table:: Scan chains of the base
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 946 or 947 (14,195 in all)
   * - 15
     - ``reg_clk``
     - 76

The respin keeps the chains as they are. Its flag register is a spare
flop that was already on a chain, so no chain changes length.

Respin firmware
---------------

The respin adds the rotation skip (``CONTROL[4]``) and the overflow flag
(``STATUS[5]``). Firmware tells the revisions apart by the chip's
stepping register, since ``CONFIG`` reads 0x01 in both. To enable the
skip, firmware sets bit 4 in the same write of CONTROL that sets the
enable and K, and the skip acts from the next rotation on. The flag is
read with the other STATUS flags, and the read clears it. The behaviour
in every case, the base revision included, is in :doc:`interface`
(section Revisions).

Hand-off views
--------------

Each revision is handed over as one folder of views, built by ``make
views`` from the revision's final layout. The base comes from
``build/ifd`` and goes to ``build/views/ifd``. The respin comes from
``build/ifd_eco`` and goes to ``build/views/ifd_eco``, and it is built as
soon as its GDS exists. ``REVISIONS`` and ``VIEWS_DIR`` can name other
folders. The timing views are for ``func``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
     - read back by
   * - ``ifd.gds``
     - layout, the routed DEF merged with the cells' and memories' layouts
     - ``make gds``, copied
     - sign-off's DRC and LVS, on the file it is copied from
   * - ``ifd.lef``
     - abstract with the signal pins on Metal2 and Metal3 at the edges,
       VDD and VSS pins on the TopMetal1 straps, and Metal1 to TopMetal1
       obstructed everywhere but the monitor keep-out
     - ``flow/views_abstract.tcl`` (``write_abstract_lef``)
     - ``flow/views_check.tcl`` in the layout tool (``read_lef``)
   * - ``ifd_slow.lib``, ``ifd_typ.lib``, ``ifd_fast.lib``
     - timing views, one cell ``ifd`` in the libraries ``ifd_slow``,
       ``ifd_typ`` and ``ifd_fast``
     - ``flow/views_timing.tcl`` (``write_timing_model``), one session
       for each corner
     - ``flow/views_check.tcl`` (``read_liberty`` of all three)
   * - ``ifd.v``
     - netlist for simulation and timing, without fill cells or supply
       pins
     - the final layout step, copied
     - ``flow/views_netlists.tcl`` in OpenSTA (``link_design``)
   * - ``ifd_pg.v``
     - netlist for LVS, every instance with its VDD and VSS pins, fill
       cells included
     - ``flow/views_abstract.tcl`` (``write_verilog -include_pwr_gnd``)
     - ``flow/views_netlists.tcl``
   * - ``ifd_slow.spef``, ``ifd_typ.spef``, ``ifd_fast.spef``
     - parasitics of the routed block at each corner
     - the final layout step's extraction, copied for slow and fast, and
       with the nominal capacitance unit for typical
     - the timing session of the same corner (``read_spef``)
   * - ``ifd_func.sdc``, ``ifd_shift.sdc``
     - constraints of each mode, as committed
     - copied
     - sign-off's timing checks
   * - ``ifd_func_no_drive.sdc``
     - ``func`` without its ``set_driving_cell`` line
     - ``make views``
     - the timing sessions (``read_sdc``)

The corners use these libraries of the cells and memories, and the one
extraction of the final layout step with its capacitance scaled:

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - memories
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - x 1.0
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - x 0.88

Each timing view is written in a layout session that holds only its own
corner. With both corners loaded, the fast view of the base took the slow
corner's minimum period (6.42 ns for 2.74 ns). The views are written from
the ``func`` constraints without ``set_driving_cell``, because the chip
times its own drivers into the pins and a driving cell must not be
counted twice. For the base at the slow corner the view came out the same
with that line. The clock-to-output arcs and the clock tree paths carry
no derate, so the chip applies its own 5% to them. The setup and hold
checks of the inputs, the minimum period and the pulse widths already
hold the block's derates, as a slow view written without them showed.
The layout tool leaves out exceptions that have ``-to`` or ``-through``,
which here are the bounds between ``clk`` and ``reg_clk``.

``make views`` fails when any of these is found:

- ``ifd.v`` or ``ifd_pg.v`` does not link, or ``ifd_pg.v`` leaves more
  than the supply pins unconnected
- ``ifd_pg.v`` differs from ``ifd.v`` in more than its fill cells and the
  VDD and VSS ports
- the macro's size differs from the die of the revision's DEF
- a port of ``ifd.v`` has no pin, a pin of another direction or one off
  Metal2 and Metal3, or a pin is not a port
- VDD or VSS is not a supply pin on TopMetal1 alone
- an obstruction or pin lies in the monitor keep-out, or a layer is not
  obstructed over the rest of the die
- a timing view lacks a port or has another nominal voltage than its
  corner
- a clock-to-output, minimum period or pulse width arc is not longest at
  slow and shortest at fast, with the cell timed at all three corners
  and 10 fF on every output
- an output has no clock-to-output arc

The base gave these figures in ``make views`` on the release 1.3 layout,
built at commit 6b158bb (the release run's final DEF is byte for byte the
one the views were made from), at its period of 5.88 ns. The arcs are the
late ones at 10 fF from an ideal clock edge, and the slacks those of the
views' own sessions.

.. list-table::
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
     - ``clk`` to ``rpt_valid``
     - ``reg_clk`` to ``reg_ack``
     - ``clk`` minimum period
   * - slow
     - 0.043 ns
     - 0.202 ns
     - 3.485 ns
     - 1.797 ns
     - 5.842 ns
   * - typ
     - 1.027 ns
     - 0.129 ns
     - 2.176 ns
     - 1.085 ns
     - 3.653 ns
   * - fast
     - 1.434 ns
     - 0.058 ns
     - 1.441 ns
     - 0.688 ns
     - 2.442 ns

The slow view's minimum period of 5.842 ns is the period that the block
meets (release 1.2 gave 5.847 ns). A chip that runs ``clk`` at any period
from 5.88 ns to 6.45 ns (155 MHz) keeps every budget of :doc:`interface`,
since the budgets are in ns.

The respin's views, from the same ``make views`` on the respin of that
base, differ from the base's in two of the clock-to-output arcs that the
check lists. ``clk`` to ``chn_ready`` is up to 19 ps longer (3.204 ns
against 3.185 ns at the slow corner) and ``clk`` to ``scan_out[0]`` up to
18 ps (2.559 ns against 2.541 ns). The minimum period differs by 1 ps, at
the typical corner only (3.654 ns). Their slacks are +0.043 ns setup and
+0.202 ns hold at the slow corner, +1.029 and +0.142 ns at the typical
corner, and +1.432 and +0.058 ns at the fast corner.

No setup arc reaches ``scan_en`` and ``scan_mode``, which ``func`` holds
at 0, nor the unread bits ``chn_data[199:197]`` and ``reg_wdata[31:24]``.

Rotation unit partition
-----------------------

In the two-unit derivative the top places the hardened rotation unit
(``ifd_rotation_unit``) twice. These notes are for the top's floorplan,
grid and timing. The outline, pin order and port budgets are derived in
the specification's section on the partition.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1,420.80 x 589.68 um, core 14.88 um and 15.12 um inside
   * - south edge
     - 323 pins on Metal2 at 4.2 um on average, from west to east
       ``read_data_x``, ``operand_x``, ``write_x``, the controls with
       ``clk``, ``write_y``, ``operand_y``, ``read_data_y``
   * - west edge
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``scan_in[1]``,
       ``scan_out[1]`` on Metal3
   * - supply pins
     - TopMetal1 straps 2.2 um wide every 60.48 um for each net, VSS
       centered at 30.00 um plus a multiple of the pitch, VDD 30.24 um east
       of it, from y = 14.90 to 574.78 um
   * - signal layers
     - Metal1 to Metal5, closed over the die in the abstract
   * - scan chains
     - two, ``scan_in[i]`` to ``scan_out[i]``, 674 flops each
   * - clock
     - ``clk`` pin to registers 0.932 to 0.975 ns at the slow corner and
       0.353 to 0.389 ns at the fast corner
   * - GDS
     - ``build/ifd_rotation_unit/final.gds``, the standard cells' layouts
       alone (the partition holds no memory)

The pins face south, so the instance over the store is placed R0 and the
one under it MX, both at an x that is a multiple of 60.48 um, so that both
sets of straps lie on the top's. The top's straps stop at the partition's
edges, and the chip's TopMetal2 crossings feed the partition's straps.

The clock figures come from the final layout's own report, one corner at a
time. The first layout's record gave a spread of 0.34 to 0.99 ns, which
was the fast corner's earliest pin beside the slow corner's latest. Within
one corner the spread is 0.044 ns on the layout with the pin registers. The top's tree drives each
instance's ``clk`` pin early by that latency.

Supply and static drop
~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off with the chip's straps at the one-unit block's
positions, taken in the partition's own frame: VDD at y = 100 um and VSS at
y = 200 um, each every 200 um. That gives 69 VDD and 46 VSS crossings
(``make unit-power-sources``), with two VSS crossings on each strap, the
fewest that any placement of the partition under a 200 um grid gives. The
partition's share of the static drop is 1.5% on each rail, and it drops
0.049% on VDD and 0.056% on VSS at 12.2 mW, the power of one instance at
the two-unit workload (run record "Rotation unit partition, whole sign-off
runs"). The top must give each instance at least two crossings
of each net on every strap. Both instances of the derivative's current
floorplan get three.

Respin
~~~~~~

The respin's rotation skip is built inside the partition from its own
spares (``make unit-eco``). The base reads nothing from ``skip_enable``.
In the respin the pin feeds two spare repeaters along the 876 um from the
pin to the skip logic, so the top drives it from ``CONTROL[4]`` in both
revisions, and the same pin budget as the other controls (3.6 ns) applies.
Both instances use the one changed partition. Its outline, pins, grid and
base layers are those of the base, so the top's floorplan and abstract do
not change.

Views
~~~~~

The views (``make unit-views``) hold the abstract with the pins' antenna
gate and diffusion areas, a Liberty view for each corner written with only
that corner loaded, the netlists, SPEF and SDC. The floorplan's abstract
(``make unit-abstract-floorplan``) has the same outline and pins and lets
the top start before the partition is routed.

Two-unit derivative
-------------------

The derivative ``ifd_dual`` is delivered as a top with two instances of
the rotation unit partition inside it. Its ports, their edges and order,
the port budgets, the monitor keep-out and the supply straps are those of
the one-unit block; what differs is below. The figures come from the first
full layout (``runs/top_layout_2.0.rst``), whose outline is not frozen
and whose setup still fails, so they are for floorplanning only.

.. list-table::
   :header-rows: 1

   * - item
     - two-unit top
   * - die
     - 2,749.92 x 2,207.52 um (6.071 mm2), core 14.88, 15.12 to
       2,735.04, 2,192.40 um, not frozen
   * - partitions
     - ``u_jacobi.gen_unit[0].u_unit`` at (1,149.12, 374.22) um mirrored
       about the x axis, ``u_jacobi.gen_unit[1].u_unit`` at (1,149.12,
       1,591.38) um upright, both pin edges facing the store between them
   * - monitor keep-out
     - (1,400, 1,350) to (1,550, 1,500) um with its 10 um halo, inside the
       store band and outside both partitions
   * - supply
     - TopMetal1 straps, VSS centred at 30.00 um plus a multiple of
       60.48 um and VDD 30.24 um east of it, over the whole die; over each
       partition the straps are the partition's own, joined to the top's at
       its edges
   * - clock
     - ``clk`` enters on the west edge as in the one-unit block; the top's
       registers see 2.81 ns of latency (mean, slow corner) and 1.09 ns
       (fast); each partition's ``clk`` pin is driven earlier by the
       partition's 0.93 ns insertion delay
   * - scan chains
     - sixteen, ``scan_in[i]`` to ``scan_out[i]`` as in the one-unit block;
       chains 7 to 10 pass through the partitions' chains (unit 0's chain 0
       and 1, unit 1's chain 0 and 1); 1,061 to 1,264 flops, the register
       chain 76
   * - views
     - merged GDS (``make dual-gds``), final netlist and the flow's SPEF;
       no abstract or Liberty of the top yet
