Spare cells
===========

The spare clusters are made after global placement and before the scan
stitch (``flow/spares.tcl``), so that the stitch puts their flops on the
chains. A cluster point is set every 140 um over the core. A point that
falls on a macro, a halo or a blockage moves to the nearest free place,
and a point within half a pitch of another cluster is dropped. Clusters
are then added at the cell bins that no cluster reaches, until every bin
on free rows lies within the reach less a margin. Each cluster holds one
scan flop and one gate of each kind, and then more gates in the same
order, so that the spares make up their share of the instances. Inputs
are tied through tie cells of at most eight loads each. Gates, tie cells
and tie nets are ``dont_touch``, the flops are not, and the flops take
``clk`` ahead of every clock gate.

``scripts/check_spares.py`` reads the routed DEF. It counts the spare
cells against all instances but fill, checks that every cluster holds
every kind and every spare input is tied, measures the Manhattan distance
from each standard cell's centre to the nearest cluster centre, and writes
the spare-cell map (``build/ifd/spares.csv``: cluster, cell, type, x, y).

Margin and share
----------------

The first settings left too little in hand once the tree and repair had
added their cells.

.. list-table::
   :header-rows: 1

   * - margin, share at insertion
     - clusters
     - spare cells
     - share
     - worst distance
   * - 10 um, 2.2%
     - 217
     - 3,255
     - 2.23% (at insertion)
     - 149.0 um at insertion
   * - 20 um, 2.2%
     - 322
     - 3,220
     - 2.14% after placement
     - 146.1 um after placement
   * - 30 um, 2.5% (kept)
     - 331
     - 3,641
     - 2.32% of 156,770 after routing
     - 123.9 um after routing

Placement repair alone took the instances from 141,000 to 150,000, and
the tree and the hold buffers add about 6,000 more, so the share at
insertion is 2.5% to leave 2% at the end. The final check::

    pass  3641 spare cells in 331 clusters are 2.32% of 156770 instances, at least 2.0%
    pass  every cluster holds buf, flop, inv, mux2, nand2, nand3, nor2, nor3, xor2
    pass  every spare input is tied (0 are not)
    pass  every one of 156758 standard cells lies within 150 um of a cluster's centre (worst 123.9 um)

The check was also given a DEF with the cells of clusters 10 to 59
removed and one spare input left open. It reported two failures and
exited 1::

    FAIL  every spare input is tied (1 are not, such as ['spare_100_nand2_0/A'])
    FAIL  every one of 150164 standard cells lies within 150 um of a cluster's centre (worst over 300 um, 5061 beyond)

The first whole sign-off run (``signoff_first.rst``) found that each tie
cell and its net had the same name, which the netlist reader of sign-off's
RTL, equivalence and power checks refuses. The nets are now named
``spare_N_tielo_net_M``.

The scan shift check passes with the 331 spare flops on the chains
(16 chains, 946 or 947 flops on ``clk``, 76 on ``reg_clk``).

Margins on the closure layout
-----------------------------

Before the respin is wired we measured how much room the base leaves it.
``flow/respin_margins.tcl`` (2b22cf5) reads the closure layout's routed
database with the extracted parasitics that the routed run wrote beside
it, so its timer gives the routed figures: worst setup +0.059 ns and hold
+0.057 ns (sign-off gave +0.058 ns and +0.052 ns). The layout tool runs it
with ``MARGIN_BASE`` naming the database, and ``BUILD_DIR`` and
``SDC_FILE`` as for the other layout steps. It reports the slack at every
pin that a change taps or drives, the distance from each such net to the
nearest free spare of every kind that the change needs, and an estimate
of each new path. Nothing in the layout was changed.

The estimate works as follows:

- Each gate of the plan takes the nearest free spare of its kind: the
  rotation skip's OR beside the zero-test gate, the flag register's gates
  beside the flag flop, the lane OR beside the median of its lane flops,
  and the read gates beside the ``cross_rdata[5]`` flop.
- A connection is a wire of the Manhattan distance between the cells, with
  the flow's signal wire RC, the 12% capacitance scale of the corner and
  the 5% derates. A connection over 300 um starts with a spare buffer and
  takes another every 600 um, as the respin's script does.
- Gate delays and slews come from the slow (setup) and fast (hold) Liberty
  tables at the computed loads. An existing driver is charged only the
  delay that its new loads add.
- A path into an existing pin must meet that pin's routed required time.
  A path into a spare flop must meet the flop's clock latency less the
  Liberty setup time and the 0.2 ns uncertainty, with no credit for clock
  reconvergence, which was 0.04 to 0.18 ns on the base paths into the
  flops here.

The extracted wire capacitance of 400 two-pin nets over 300 um has a
median of 0.208 fF per um of Manhattan distance (0.142 to 0.398 for 80%
of them), against 0.194 fF/um in the model. Spare distances below are in
um, with the cluster number in parentheses.

.. list-table:: Rotation skip, ROT_UNITS = 1
   :header-rows: 1

   * - pin or net
     - setup (ns)
     - hold (ns)
     - INV
     - NAND2
   * - ``rot_skip_q`` D, and the net on it
     - +2.174
     - +0.376
     - 37.2 (236)
     - 23.6 (236)
   * - ``rot_mag_low_zero``, at the zero-test pin ``_138021_/B``
     - +3.386
     - +0.438
     - 17.3 (191)
     - 20.9 (191)
   * - ``CONTROL[4]`` Q (``u_regs.control_reserved[0]``, on ``clk``)
     - +4.378
     - +0.175
     - 62.2 (239)
     - 58.6 (239)

.. list-table:: Rotation skip, new paths
   :header-rows: 1

   * - path
     - wire (um)
     - buffers
     - chain (ns)
     - setup (ns)
     - hold (ns)
   * - ``rot_mag_low_zero`` through INV and NAND2 to the zero test
     - 47
     - 0
     - 0.405
     - +2.982
     - +0.494
   * - ``CONTROL[4]`` through INV and NAND2 to the zero test
     - 954
     - 2
     - 1.799
     - +3.082
     - +0.772

The new load costs the existing paths from ``CONTROL[4]`` 0.011 ns, which
leaves them +4.367 ns.

.. list-table:: Overflow flag
   :header-rows: 1

   * - pin or net
     - setup (ns)
     - hold (ns)
     - INV
     - NAND2
     - NOR2
     - NOR3
     - NAND3
     - BUF
     - flop
   * - ``g_lane[0].u_lane.ovf_im_q`` Q
     - +0.893
     - +0.253
     - 25.6 (3)
     - 23.9 (3)
     - 38.6 (3)
     - 40.9 (3)
     - 23.6 (3)
     - 34.4 (3)
     - 35.5 (3)
   * - ``g_lane[0].u_lane.ovf_re_q`` Q
     - +1.667
     - +0.197
     - 69.7 (32)
     - 73.3 (32)
     - 83.3 (32)
     - 69.5 (32)
     - 79.3 (32)
     - 71.4 (32)
     - 72.5 (32)
   * - ``g_lane[1].u_lane.ovf_im_q`` Q
     - +0.216
     - +0.117
     - 36.0 (73)
     - 35.6 (73)
     - 31.3 (73)
     - 53.7 (73)
     - 33.5 (73)
     - 41.5 (73)
     - 51.7 (73)
   * - ``g_lane[1].u_lane.ovf_re_q`` Q
     - +1.354
     - +0.176
     - 73.0 (73)
     - 72.7 (73)
     - 68.3 (73)
     - 80.9 (88)
     - 70.5 (73)
     - 78.5 (73)
     - 73.3 (88)
   * - ``g_lane[2].u_lane.ovf_im_q`` Q
     - +1.560
     - +0.154
     - 23.8 (129)
     - 22.9 (114)
     - 16.7 (114)
     - 17.0 (129)
     - 20.8 (114)
     - 25.4 (129)
     - 16.6 (129)
   * - ``g_lane[2].u_lane.ovf_re_q`` Q
     - +1.160
     - +0.191
     - 48.7 (114)
     - 45.6 (114)
     - 59.9 (114)
     - 56.3 (103)
     - 47.8 (114)
     - 47.0 (114)
     - 53.9 (114)
   * - ``g_lane[3].u_lane.ovf_im_q`` Q
     - +1.068
     - +0.199
     - 39.6 (142)
     - 47.0 (142)
     - 55.6 (142)
     - 26.6 (142)
     - 49.2 (142)
     - 45.1 (142)
     - 41.9 (142)
   * - ``g_lane[3].u_lane.ovf_re_q`` Q
     - +1.159
     - +0.143
     - 22.7 (168)
     - 26.3 (168)
     - 27.4 (168)
     - 22.0 (168)
     - 22.9 (168)
     - 24.4 (168)
     - 19.7 (168)
   * - ``status_read_strobe`` at its driver ``_151495_/X`` (AND4, no load,
       arrival 4.719 ns)
     - none
     - none
     - 32.4 (153)
     - 34.1 (153)
     - 44.7 (153)
     - 38.2 (153)
     - 36.3 (153)
     - 44.0 (153)
     - 26.7 (153)
   * - ``cross_rdata[5]`` D, and the net on it
     - +2.064
     - +0.259
     - 69.7 (196)
     - 65.6 (196)
     - 65.9 (153)
     - 57.7 (196)
     - 68.0 (153)
     - 66.5 (153)
     - 60.2 (196)

The centroid of the eight lane flag flops, at (705.7, 1124.6), is 171.0 um
from the nearest spare flop (cluster 88). Every spare flop's D is tied
low, so its D has no timed path in the base. The script tries the spare
flops nearest to eleven points on the line from that centroid to the
register block, each with its gates and paths as above.

.. list-table:: Flag flop places, BUF1 repeaters
   :header-rows: 1

   * - spare flop
     - from the lanes (um)
     - from the registers (um)
     - worst setup (ns)
     - on the path from
     - worst hold (ns)
   * - ``spare_88_flop_0``
     - 171
     - 1,824
     - -1.746
     - strobe
     - +0.370
   * - ``spare_103_flop_0``
     - 192
     - 1,682
     - -1.346
     - strobe
     - +0.370
   * - ``spare_267_flop_0``
     - 423
     - 1,451
     - -0.601
     - strobe
     - +0.347
   * - ``spare_254_flop_0``
     - 577
     - 1,297
     - -0.558
     - strobe
     - +0.362
   * - ``spare_117_flop_0``
     - 713
     - 1,161
     - -0.349
     - strobe
     - +0.345
   * - ``spare_118_flop_0``
     - 856
     - 1,017
     - -0.068
     - strobe
     - +0.340
   * - ``spare_323_flop_0``
     - 1,152
     - 722
     - -0.358
     - ``g_lane[0].u_lane.ovf_im_q``
     - +0.333
   * - ``spare_135_flop_0``
     - 1,273
     - 601
     - -0.196
     - ``g_lane[0].u_lane.ovf_im_q``
     - +0.370
   * - ``spare_316_flop_0``
     - 1,543
     - 331
     - -0.608
     - ``g_lane[0].u_lane.ovf_im_q``
     - +0.330
   * - ``spare_239_flop_0``
     - 1,683
     - 191
     - -0.904
     - ``g_lane[0].u_lane.ovf_im_q``
     - +0.354
   * - ``spare_153_flop_0``
     - 1,834
     - 40
     - -1.306
     - ``g_lane[0].u_lane.ovf_im_q``
     - +0.316

At the best place (``spare_118_flop_0``) the strobe reaches the flag D
through 1,365 um and two buffers, a chain of 3.235 ns, and its AND4 driver
slows by 0.248 ns under the new loads. The lane flags' own paths lose at
most 0.093 ns to their new loads, which leaves the tightest of them
(``g_lane[1].u_lane.ovf_im_q``) at +0.206 ns. The script's verdicts::

    verdict  skip  rotation skip: spares close (farthest needed kind 62.2 um, reach 150 um, grid 140 um); worst new path setup +2.982 (u_jacobi.gen_unit[0].u_unit low zero to zero test), hold +0.494 (u_jacobi.gen_unit[0].u_unit low zero to zero test); worst start point setup +4.367; margins 0.02 and 0.05 ns: closes
    verdict  flag  overflow flag: spares close (farthest needed kind 83.3 um, reach 150 um, grid 140 um); worst new path setup -0.068 (strobe to flag D), hold +0.340 (flag Q round to flag D); worst start point setup +0.206; margins 0.02 and 0.05 ns: does not close plainly

The rotation skip closes plainly. Its spares lie within 63 um of every net
that it touches, and its longest new path, the 954 um from ``CONTROL[4]``
to the rotation unit, costs 1.8 ns where 4.9 ns are free.

The overflow flag does not close plainly. Its spares are close too (84 um
at most), but the change spans the block. The lane flags spread over
1,600 um of the accumulator column, and their centroid is 1,870 um from
the register block. With the clusters' BUF1 cells as repeaters, no place
of the flag flop meets setup in this estimate, and the best misses by
0.068 ns, which lies within the range of the reconvergence credit that the
estimate leaves out, so the routed respin may still meet but without
margin. Near
the lanes the strobe misses, near the register block the path from
``g_lane[0].u_lane.ovf_im_q`` does. Both start late in the base. The
strobe leaves its AND4 at 4.719 ns, and that gate drives nothing in the
base. ``g_lane[0].u_lane.ovf_im_q`` drives 0.338 pF (a branch of about
1,000 um to ``remap43096`` and the scan stitch), so its Q settles at
3.160 ns, 0.6 ns after the other lane flags. Hold is not at risk on any
new path (+0.316 ns or more).

These base-layout changes would make the flag close plainly:

- Stronger buffers in the spare mix. With BUF2 as repeaters
  (``MARGIN_REPEATER=sg13g2_buf_2``) the best place gives +0.828 ns
  (``spare_323_flop_0``), with BUF4 +1.111 ns (``spare_239_flop_0``). The
  rotation skip stays at +2.982 ns in both. In this estimate a BUF2 or
  BUF4 in each cluster between the accumulator column and the east strip
  would do, since only the flag's long nets need repeaters there.
- Buffering of the two late start points: a BUF4 on ``status_read_strobe``
  at its driver, and a buffer that takes the long branch off
  ``g_lane[0].u_lane.ovf_im_q``. We did not model these.
- Two NOR2 in each cluster. With one, the flag register's three NOR2 come
  from three clusters, which puts 422 um of wire in the flag's own loop.

The mix was then changed on the base layout, since the respin must not
depend on a reconvergence credit (see the next section).

Not checked: the estimate is no routed timing, and the respin's routed
layout decides. The script was given a misspelled net pattern
(``MARGIN_NETS='low_zero {\.rot_mag_lowzero$}'``) and stopped with exit
code 1::

    Error: respin_margins.tcl, 86 net pattern low_zero (\.rot_mag_lowzero$) matched 0 nets, expected at least one

A BUF4 in every cluster
-----------------------

Of the fixes above we took the first and the last, which change only the
spare mix and leave the RTL and the rest of the flow as they were. Each
cluster now holds a ``sg13g2_buf_4`` as well (kind ``buf4``), which the
respin's script takes as its repeater (``spare_repeater`` in
``flow/config.tcl``), and its second gate is a NOR2 in place of a NAND2.
A kind is the cell's name without its drive, with the drive appended
where it is not 1. The share is unchanged (11 cells a cluster, 3,641 in
331 clusters).

The whole layout was rebuilt, since every stage reads the settings file,
and the margins script was run again on the new routed database. Both
changes now close plainly:

.. list-table::
   :header-rows: 1

   * - figure
     - BUF1 mix (routed at 9a0637a)
     - BUF4 mix (routed at the commit of this section)
   * - routed worst setup, hold (layout tool's final report)
     - +0.059, +0.057 ns
     - +0.049, +0.041 ns
   * - rotation skip, worst new path setup, hold
     - +2.982, +0.494 ns
     - +2.490, +0.520 ns
   * - overflow flag, best flag flop and its worst new path
     - ``spare_118_flop_0``, -0.068 ns (strobe)
     - ``spare_153_flop_0``, +1.372 ns (strobe)
   * - overflow flag, worst hold on a new path
     - +0.340 ns
     - +0.285 ns
   * - tightest lane flag after its new load
     - +0.206 ns
     - +0.849 ns
   * - ``status_read_strobe`` arrival at its AND4
     - 4.719 ns
     - 5.437 ns
   * - spare check
     - 2.28%, worst 125.2 um
     - 2.29% of 159,084, worst 124.2 um

With BUF4 repeaters every flag flop place tried meets setup, from
+0.422 ns beside the lanes to +1.372 ns beside the register block, so the
place no longer decides whether the flag closes. The verdicts::

    verdict  skip  rotation skip: spares close (farthest needed kind 74.7 um, reach 150 um, grid 140 um); worst new path setup +2.490 (u_jacobi.gen_unit[0].u_unit low zero to zero test), hold +0.520 (u_jacobi.gen_unit[0].u_unit low zero to zero test); worst start point setup +4.296; margins 0.02 and 0.05 ns: closes
    verdict  flag  overflow flag: spares close (farthest needed kind 93.1 um, reach 150 um, grid 140 um); worst new path setup +1.372 (strobe to flag D), hold +0.285 (flag Q round to flag D); worst start point setup +0.849; margins 0.02 and 0.05 ns: closes

The new placement came out differently. Placement's own timing ended at
-0.036 ns, on a chain of about 40 ``sg13g2_buf_16`` that repair strung on
the broadcast from ``u_jacobi.u_ctrl.load_start_q`` to the matrix store,
where the BUF1 mix had ended at +0.234 ns. The clock stage repairs it and
the routed layout meets setup, so the miss is listed in the pending file
under ``placed_setup`` rather than chased by changing placement settings.

The routed respin (``respin.rst``) put the flag flop at
``spare_117_flop_0``, and its strobe path met setup by +1.087 ns in the
ECO step's routed timing, against +0.887 ns in this estimate for that
place.
