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
