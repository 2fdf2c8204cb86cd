Cell area of release 1.0
========================

``runs/area_1.0.csv`` is the baseline that ``make area-check`` holds a
later layout to. It is generated, never edited: ``make area`` wrote it as
``build/ifd/area.csv`` after a fresh ``make route`` on this branch, whose
layout steps are those of 96c44be and whose final DEF is byte for byte
release 1.0's (f11d4b5 has the same RTL and flow). The same command with
``BUILD`` naming the release build itself, and ``AREA_DIR`` a folder of
its own, gave the same rows. It reads the synthesized netlist and the
databases of placement, clock tree, global route and the final stage, in
14 s.

Standard-cell area is every cell but fill, decap, antenna and tap cells
and the macros. Repair buffers are the buffers, delay cells and
inverters that the repair inserted (``rebuffer*``, ``fanout*``,
``hold*``, ``load_slew*``, ``max_cap*``). The port buffers
(``input*``, ``output*``), the clock tree (every buffer or inverter on a
clock net, the memory taps among them) and the cells of the cones that
the repair rebuilt (``remap*``) are counted apart.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of standard-cell area
   * - logic from synthesis
     - 84,728
     - 812,831
     - 36.2%
   * - logic rebuilt by the repair
     - 19,898
     - 192,243
     - 8.6%
   * - flops
     - 13,940
     - 886,011
     - 39.5%
   * - clock gates
     - 46
     - 1,419
     - 0.1%
   * - clock tree
     - 2,940
     - 46,701
     - 2.1%
   * - port buffers
     - 367
     - 4,062
     - 0.2%
   * - repair buffers
     - 29,329
     - 216,260
     - 9.6%
   * - tie cells
     - 2,858
     - 20,742
     - 0.9%
   * - spare cells and their ties
     - 4,965
     - 63,660
     - 2.8%
   * - standard cells
     - 159,071
     - 2,243,930
     - 100%
   * - fill, decap and antenna (left out)
     - 124,202
     - 915,650
     -
   * - macros (left out)
     - 12
     - 1,142,855
     -

The target of 2% below this is 2,199,051 um2, a saving of 44,879 um2.

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - area (um2)
     - repair buffers
   * - synthesis
     - 125,942
     - 1,771,079
     - 0
   * - placement (``4_4_placed``)
     - 152,297
     - 2,165,378
     - 28,182
   * - clock tree (``5_cts``)
     - 157,911
     - 2,223,163
     - 28,169
   * - global route (``6_1_groute``)
     - 159,056
     - 2,243,068
     - 29,314
   * - final (``6_4_final``)
     - 159,071
     - 2,243,930
     - 29,329

Note that the databases hold far more repair buffers than the stage logs'
counters suggest: placement's log reports 1,639 buffers from the design
repair and 8,111 inserted against 4,377 removed by the timing repair,
while the placed database holds 28,182 (26,946 of them ``rebuffer*``,
about half inverters). The check counts what the database holds.

By unit
-------

Units are taken from the instance names. A cell that the synthesis or
the layout left without a unit in its name is given the unit of most of
the cells it drives, or else of its drivers.

.. list-table::
   :header-rows: 1

   * - unit
     - standard cells
     - area (um2)
     - repair buffers
     - their area (um2)
   * - ``u_jacobi.gen_unit[0].u_unit``
     - 64,973
     - 680,687
     - 9,651
     - 75,778
   * - ``u_jacobi.u_store``
     - 38,862
     - 679,832
     - 10,586
     - 74,017
   * - ``u_jacobi.u_ctrl`` and ``u_jacobi`` itself
     - 1,068
     - 17,110
     - 129
     - 864
   * - ``u_snapshot``
     - 11,700
     - 184,490
     - 2,610
     - 19,474
   * - ``u_excess``
     - 8,465
     - 131,087
     - 1,478
     - 10,418
   * - ``g_lane[0..3].u_lane``, four together
     - 17,580
     - 229,277
     - 2,488
     - 18,999
   * - ``u_report_fifo``
     - 3,142
     - 86,928
     - 833
     - 5,739
   * - ``u_ingest``
     - 3,223
     - 73,859
     - 767
     - 5,567
   * - ``u_regs``
     - 2,452
     - 46,509
     - 352
     - 2,370
   * - ``u_acc_ctrl``
     - 2,226
     - 42,502
     - 384
     - 2,689
   * - ``u_reg_port`` and both reset synchronizers
     - 401
     - 7,855
     - 47
     - 310
   * - spare cells (the block)
     - 4,965
     - 63,660
     - 0
     - 0
   * - not attributed
     - 14
     - 136
     - 4
     - 36

The 14 cells that are not attributed sit on the scan ports: input and
output buffers, hold buffers and ``scan_out_buffer_*`` between a
``scan_in`` or ``scan_out`` port and a spare flop at the end of its
chain. Spare cells do not vote, so these cells have no unit to take.
