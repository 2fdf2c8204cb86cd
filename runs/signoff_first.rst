First whole sign-off run
========================

The first run of the whole sign-off command on a routed layout, to see
every check at once. The layout was the routed one of 04:15, made by the
flow of commit a88b177 with the layout engineer's changes of that hour
(spare cells, clock tree, routing, fill and GDS), copied to
``build/snap1`` so that the run read one fixed set of files. The
configuration was ``signoff/ifd.toml`` with its paths pointed at the copy,
the supply sources at the crossings with the chip's TopMetal2 straps, and
``[decks] extra_rules = false`` (the kit's extra rules are left out, as at
a release of over 10,000 cells). The run took about 20 minutes and gave
SIGNOFF FAIL.

What passed
-----------

Lock, design, size (125,940 synthesized cells), bench (12 runs), coverage,
mutants, placement, macros, grid, antenna, routing (no router marker, no
open or short), DRC and LVS of the GDS (the kit's deck, main rules), the
clock checks (a built tree, clock slew 69 ps at typical, port skew at most
0.108 ns), sdc, constrained, exceptions, corners and goals
(decomposition work 4,993 against 8,800, die 4.72 mm2 against 7).

What failed, and why
--------------------

- rtl, structure, crossings, equiv, power, ir and the final netlist's gate
  simulation could not run: the netlist that sign-off writes from the
  layout has a spare tie cell ``spare_0_tiehi_0`` whose name is also a
  net's name, and Yosys refuses it. The spare-cell script must give the
  tie cells and their nets different names.
- parasitics: 1,214 of 154,176 loaded nets had no or partial parasitics.
  They are the spare ties' nets (the same name clash, which the timer
  reports as pins not found in the SPEF), and clock nets to the macro
  clock taps (``clknet_6_0_0_clk``, ``g_lane[0].u_lane.u_sum_im.u_macro_clock``
  and others). The second kind is not yet understood.
- slack: setup at the slow corner -0.390 ns, 8 of 28,943 endpoints,
  from ``u_snapshot.shift_q[4]`` to ``u_snapshot.load_entry[20]`` (the
  loader's scaling shifter). Every other mode and corner met setup, and
  hold met everywhere (worst +0.028 ns at the fast corner). The flow's own
  timing had shown +0.064 ns on the same layout; the difference is the
  sign-off extraction.
- electrical: 108 ports meet logic with no buffer between
  (``chn_valid``, ``reg_ack``, ``reg_addr[*]`` and 103 more).
- record: ``runs/signoff.csv`` has no row yet.

Report excerpt
--------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 36 s
    ERROR rtl          0 of 1 items passed, 43 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    ERROR structure    0 of 1 items passed, 43 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    ERROR crossings    0 of 1 items passed, 43 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    ERROR equiv        0 of 1 items passed, 43 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    PASS  bench        16 of 16 items passed, 57 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  grid         7 of 7 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 147 s
            note: 18 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       11 of 11 items passed, 167 s
    PASS  antenna      1 of 1 items passed, 215 s
    ERROR power        0 of 1 items passed, 351 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    ERROR ir           0 of 1 items passed, 351 s
            error run: yosys exited with 1: layout/final.v:603260: Cannot add cell `\spare_0_tiehi_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 366 s
            fail slow_1p08V_125C: 1214 of 154176 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_0_0_clk, clknet_6_1_0_clk, clknet_6_2_0_clk, clknet_7_7_0_clk, clknet_7_8_0_clk and 1209 more
            fail typ_1p20V_25C: 1214 of 154176 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_0_0_clk, clknet_6_1_0_clk, clknet_6_2_0_clk, clknet_7_7_0_clk, clknet_7_8_0_clk and 1209 more
            fail fast_1p32V_m40C: 1214 of 154176 loaded nets have no or partial parasitics (unrouted or open?): clknet_6_0_0_clk, clknet_6_1_0_clk, clknet_6_2_0_clk, clknet_7_7_0_clk, clknet_7_8_0_clk and 1209 more
    FAIL  electrical   18 of 19 items passed, 366 s
            fail port_buffers: 108 ports meet logic with no buffer or pad between: chn_valid, reg_ack, reg_addr[0], reg_addr[1], reg_addr[2] and 103 more
    FAIL  slack        29 of 30 items passed, 369 s
            fail setup/func/slow_1p08V_125C: -0.39042 ns (at least 0), u_snapshot.shift_q[4]$_SDFFE_PP0P_/Q to u_snapshot.load_entry[20]$_SDFF_PP0_/D; 8 of 28943 endpoints miss, by 1.209 ns in all
            note: the worst paths are in timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      12 of 12 items passed, 370 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  mutants      2 of 2 items passed, 504 s
            note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 27 (all): rtl/ifd_rotation_unit.sv:129: u_jacobi.gen_unit[0].u_unit.turn_offset[2] stuck at 1 in 'turn_offset <= 6'd24', in the logic of u_jacobi.gen_unit[0].u_unit.angle_generator_running (Yosys's $le, pin A, bit 2 of 6)
    ERROR gatesim      12 of 13 items passed, 540 s
            error final/build: yosys exited with 1: (the same name clash)
    PASS  clocks       16 of 16 items passed, 666 s
    PASS  exceptions   3 of 3 items passed, 666 s
    PASS  constrained  19 of 19 items passed, 666 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 666 s
    PASS  routing      6 of 6 items passed, 826 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  lvs          11 of 11 items passed, 1115 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1169 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifd: run once with --record, and commit it

What follows
------------

The name clash, the port buffers and the loader's shifter path go back to
the layout flow. The record is written with ``--record`` once a run's
figures are worth keeping.
