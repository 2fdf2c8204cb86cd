Clock tree and the memories' lead
=================================

The read data of both memories comes 5.25 to 5.40 ns after their clock at
the slow corner, and placement with ideal clocks left those reads short
by up to 0.06 ns. The plan clocks the memories from an earlier point of
the tree, about 0.5 ns ahead of the registers.

The tree stage (``flow/cts.tcl``) takes the 20 memory clock pins off
``clk``, builds the tree over the registers alone with leaves of at most
eight sinks and a skew bound of 0.1 ns, and then gives each memory a
``sg13g2_buf_8`` of its own at its clock pins. The buffer is tried on up to
eight tree nets near the macro that carry the clock before any gate and
arrive early enough, and stays on the one that brings the pins nearest the
registers' mean latency less 0.5 ns (an inverted net would take an
inverter). The constraints are then read again with the tree built, so
that the port budgets count from the mean arrival, and setup and hold are
repaired at both corners, hold with a margin of 0.1 ns.

What was tried
--------------

On the placement of commit b89fa74 a plain tree put the memories where the
registers were, and the write side into the dual-port macros missed hold
by half a nanosecond::

    clk registers 13864 latency min 1.852 mean 1.898 max 1.957
    clk macro pins 20 latency min 1.811 mean 1.854 max 1.894
    g_lane[1].u_lane.u_sum_re.u_macro/B_DIN[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)    2.772    2.263   -0.510 (VIOLATED)

Setting a clock latency of -0.5 ns on the memory pins and letting the tree
builder build it as skew gave the lead, but by delaying every register
instead: the registers' mean latency went from 1.90 to 2.46 ns. That was
dropped. The taps keep the tree balanced over the registers and cost 12
buffers.

Result
------

Slow-corner latencies are late, fast-corner ones early, on placement
estimates after repair (``5_cts.log``) and on the routed layout with
sign-off's parasitics (``6_4_final.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - routed
   * - ``clk`` registers, slow (mean, spread)
     - 2.004, 0.174 ns
     - 1.959, 0.345 ns
   * - ``clk`` memories, slow (mean)
     - 1.482 ns
     - 1.458 ns
   * - memories' lead, slow and fast
     - 0.522 and 0.223 ns
     - 0.501 and 0.199 ns
   * - ``clk`` registers, fast (mean, spread)
     - 0.918, 0.123 ns
     - 0.775, 0.125 ns
   * - ``reg_clk`` registers, slow (mean, spread)
     - 0.466, 0.004 ns
     - 0.453, 0.005 ns
   * - setup, slow corner (WNS, TNS)
     - +0.221, 0
     - +0.034, 0
   * - hold, worst of both corners
     - +0.100
     - +0.063

Before repair the tree stage read -1.277 ns of setup (the lane clock
gates' enables, whose gates sit about 1.1 ns up the tree from their
registers) and -0.049 ns of hold. The tree has 2,400 buffers and inverters
on ``clk`` in 10 to 11 levels and 16 on ``reg_clk`` in 3. The tree builder
reported a latency of 1,866.7 to 1,953.5 ps, 86.7 ps of skew and at most
96.4 ps of slew at a register on ``clk``, and 441.9 to 445.5 ps with
3.5 ps of skew on ``reg_clk`` (``tools/logs/clock_tree.txt``).

The spread of the registers' late latency grows from 0.17 to 0.35 ns in
the routed repair, which moves the clocks of some late registers.
Sign-off's clock check passes on the routed layout (see ``routing.rst``).

What was not checked
--------------------

The lead at the fast corner is 0.2 ns, since the tree's delay shrinks
with the corner. The flow times the slow and fast corners only; sign-off
also times the typical one.
