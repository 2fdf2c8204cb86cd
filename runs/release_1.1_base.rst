Release 1.1 base layout
=======================

Release 1.1 keeps release 1.0's function, clocks, limits and outline and
recovers power and area. This record covers the base layout at 97ac83b:
the fixed outline, the load broadcast rebuilt, the clock gates
(``clock_gates.rst``), the tree's cells and the clock stage's margin, and
the second equivalence step, and the area attempts, the last of which
(0e11050) changed the base again. Sign-off ran on 97ac83b only with
``--only``; the whole ``make signoff`` of release 1.1 ran on f6f2de9
(``release_1.1.rst``).

Fixed outline
-------------

The die (2,175.84 x 2,169.72 um) and core boxes of release 1.0 are now
settings in ``flow/config.tcl``. With the netlist of release 1.0 the
routed DEF came out byte for byte as before. The floorplan check holds
both boxes and failed on a core box set one row lower. The starting
utilization of 97ac83b is 62.6% of the free core (the floorplan step's
own count before scan).

Load broadcast
--------------

Placement ended at -0.036 ns in release 1.0 on about 40 ``sg13g2_buf_16``
in series that repair strung on the broadcast from ``load_start_q`` to
every V element of the matrix store. The start of a load is now
registered in eight copies in the Jacobi control (``init_identity_q``),
one for each row and column bus of the store, each driving about a
hundred pins.

.. list-table::
   :header-rows: 1

   * - stage, own report
     - release 1.0
     - copies (60844db)
     - 97ac83b
   * - placement setup
     - -0.036 ns (tns -0.142)
     - +0.296 ns
     - +0.242 ns
   * - clock stage setup
     - +0.100 ns
     - +0.118 ns
     - +0.236 ns

The ``placed_setup`` row is gone from ``signoff/pending``, and ``make
stage-check`` now holds the clock stage as well. The new synthesis joins
the two zero tests of the respin's rotation skip in an ``sg13g2_and3_2``,
which the ECO script refused until it took an AND or NAND of up to four
inputs (058fe4e). The respin then routed with no instance changed.

Clock tree cells
----------------

With the clock gates merged (41b32a9), the tree builder chose buffers
alone for the tree ("the tree keeps to the families of sg13g2_buf_1"),
2,189 of them ``sg13g2_buf_8``. Sign-off then read:

.. code-block:: text

    FAIL  slack        29 of 30 items passed
          fail setup/func/slow_1p08V_125C: -0.020995 ns (at least 0), rpt_ready to u_report_fifo.rpt_data[45]$_SDFFE_PP0P_/D
    figures: power_mw=82.752 ... clock_power_mw 15.457

The tree's latency was 2.36 to 2.45 ns, against 2.07 to 2.19 in release
1.0. The clock stage now names its cells (``clock_cells``: inverters and
buffers of drives 2 to 16). The project's power estimate at the clock
stage went from 15.66 to 11.44 mW of clock power, and the latency to 1.78
to 1.89 ns. That layout missed setup by -0.017 ns at sign-off, on two
paths from the diagonal of the matrix store into the excess test's sort
(``u_excess.ahead_q``): a 24-bit compare of 4.9 ns launched from a gated
row clock 0.37 ns later than the capture, derates included.

Two margins were tried against that miss, each on the full flow:

.. list-table::
   :header-rows: 1

   * - trial
     - routed setup, own report
   * - inverter tree, margins of release 1.0
     - -0.049 ns (2 endpoints)
   * - global-route margin 0.15 and routed margin 0.05
     - +0.010 ns
   * - setup margin 0.2 at the clock stage (kept, 97ac83b)
     - +0.046 ns

The clock stage is the first step that sees the gated branches' latency
and its derate, so the margin went there.

Sign-off figures of 97ac83b
---------------------------

``signoff run signoff/ifd.toml --only power,slack,clocks,electrical`` on
the layout of 97ac83b (a trial build whose final DEF is byte for byte the
one that ``make gds`` then gave in the project's build at that commit):

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=78.032 period_ns=6.45 setup_slack_ns=0.026783 hold_slack_ns=0.066618

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - 97ac83b
     - goal of 1.1
   * - power
     - 100.1 mW
     - 78.0 mW
     - at most 92
   * - clock power
     - 16.5 mW
     - 11.2 mW
     - at most 14.5
   * - sequential, combinational, macros
     - 31.6, 17.6, 34.4 mW
     - 19.9, 14.7, 32.3 mW
     -
   * - setup, slow corner
     - +0.036 ns
     - +0.027 ns
     - at least 0
   * - hold, fast and slow
     - +0.043, +0.115 ns
     - +0.067, +0.165 ns
     - at least 0

The own checks of the same build passed: ``make check`` (106), the stage
check at placement and clock stage, the route check (+0.046 ns, hold
+0.070 ns, no router violation), the spare check (worst cell 122.7 um
from a cluster), the scan shift, both equivalence steps, and the
respin's ECO, check, equivalence and bench (12 of 12).

Cell area
---------

``make area`` against release 1.0 (``area_1.0.rst``), routed stage:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (um2)
     - 97ac83b (um2)
   * - logic from synthesis and rebuilt by repair
     - 1,005,074
     - 996,162
   * - flops
     - 886,011
     - 886,532
   * - clock tree
     - 46,701
     - 46,104
   * - repair buffers
     - 216,260 (29,329 cells)
     - 235,255 (31,163 cells)
   * - standard cells, fill, decap and antenna left out
     - 2,243,930
     - 2,253,734 (1.004)

The area goal (at most 0.98 of release 1.0, with fewer repair buffers)
is missed, and ``area`` stays in ``signoff/pending``. The synthesized
netlist is 1.1% larger than release 1.0's. The clock gates keep each
register group's own load condition, so the enable logic stayed, and the
gates' enables came on top. Placement's repair left 30,292 repair
buffers, 2,110 more than in release 1.0; the later stages added 871, as
against 1,147 then.

A second attempt lowered placement's setup margin, since the clock stage
now repairs with 0.2 ns in hand. Each trial ran the whole flow from the
floorplan on the netlist of 97ac83b:

.. list-table::
   :header-rows: 1

   * - placement margin
     - placed area (um2), repair buffers
     - result
   * - 0.1 (97ac83b)
     - 2,221,800, 30,292
     - routed 2,253,734 um2, setup +0.046 ns
   * - 0.05
     - 2,199,018, 27,312
     - routed 2,316,864 um2 and 35,283 repair buffers, setup -0.101 ns
   * - 0
     - 2,217,253, 29,472
     - global route overflowed on 4 gcell edges (GRT-0116), the tightest
       area at (1,051.2, 288.0) um in the snapshot band

A smaller margin at placement moves the repair to the clock stage and
global route, where it costs more area than it saved, so 0.1 stays. The
area goal has now missed two attempts; the next one is in the RTL (the
load conditions that a gate's enable already covers).

Area, third attempt
-------------------

Placement's repair takes the netlist from -1.261 ns to +0.242 ns: it
removed 12,112 buffers, inserted 15,049 and resized 78,268 cells, 51,527
of them up, most on paths that met. The third attempt first tried to give
that slack back for area with the repair's own recovery, each trial on the
full flow from the netlist of 97ac83b; the trial scripts are the patches
in ``runs/area_attempt3/``, applied to ``flow/``, then ``make route area``:

.. list-table::
   :header-rows: 1

   * - trial
     - placed (um2, repair buffers)
     - clock stage before repair
     - routed (um2, repair buffers, setup)
   * - 97ac83b
     - 2,221,800, 30,292
     - -0.769 ns
     - 2,253,734 (1.004), 31,163, +0.046 ns
   * - recovery after placement's repair (``place_recovery.patch``)
     - 2,197,982, 30,292 (+0.254 ns)
     - -1.631 ns
     - 2,303,989 (1.027), 36,626, -0.039 ns
   * - recovery at the clock stage too (``place_cts_recovery.patch``)
     - 2,221,800, 30,292 (the placement call changed nothing)
     - -0.769 ns
     - 2,297,430 (1.024), 35,652, +0.004 ns
   * - the placer's own slack-for-area setting (``tools/trials/spend_slack.patch``)
     - 2,163,962, 27,498 (+0.196 ns)
     - -1.308 ns
     - 2,284,694 (1.018), 32,673, +0.012 ns

Every cell sized down at placement cost more after the tree: the clock
stage starts up to 0.86 ns further behind and buys the slack back with
more buffers than placement saved, as the lower margins of the second
attempt did. No trial was kept.

The per-unit table then pointed at the rotation unit: 632,669 um2
synthesized and 11,283 repair buffers, against 610,038 and 9,651 in
release 1.0. Its three sub-gates (vectoring, angle and coefficient
registers, 5f76a82) split the registers of its multiply-accumulate paths
over separate gated clocks, and synthesis's latest path now started at the
coefficient register ``c_q``. Synthesis of the same RTL with the
rotation unit of release 1.0 gave 1,771,264 um2 against 1,789,844, so
the sub-gates cost 18,580 um2 for the 1.0 mW that they saved. They were
removed (0e11050), and the full flow gave:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (um2, repair buffers)
     - 97ac83b
     - 0e11050
   * - synthesis
     - 1,771,079
     - 1,789,844
     - 1,771,264
   * - placement
     - 2,165,378, 28,182
     - 2,221,800, 30,292
     - 2,197,449, 26,173
   * - clock stage
     - 2,223,163, 28,169
     - 2,243,019, 30,236
     - 2,226,848, 27,426
   * - routed
     - 2,243,930, 29,329
     - 2,253,734 (1.004), 31,163
     - 2,231,220 (0.994), 27,663

The routed rotation unit is 676,445 um2 with 9,219 repair buffers. The
own reports read placement +0.237 ns, clock stage +0.198 ns, routed
+0.032 ns and hold +0.042 ns. The repair buffers now number fewer than
release 1.0's, but the area stays 0.6% below it, not 2%. The goal has
missed three attempts and stays in ``signoff/pending`` with this figure.
What limits it: the flops are 886,000 um2 (40%) and the spare cells
63,000 um2, both fixed by the plan; the tie cells on the memories' test
and mask pins are 20,700 um2, one for each pin; and placement's repair
turns -1.26 ns into met timing with about 200,000 um2 of buffers and
larger cells.

Equivalence of the routed netlist
---------------------------------

``make equiv-layout`` proves the base's final netlist equal to its
synthesis, as the respin's second step does. On release 1.0's layout it
compared 45,649 points, all by proof, in 6 s; a NAND2 turned into a NOR2
in the final netlist ended undecided after its 1,800 s budget (exit 2),
which fails. Together with ``make equiv`` it proves the last netlist of
the flow equal to the RTL in functional mode. CI and ``make signoff`` run
it.

The respin on this base
-----------------------

``make eco`` on the base of 97ac83b changed no instance, and both of its
equivalence proofs and its bench (12 of 12) passed. ``signoff run
signoff/ifd_eco.toml --only power,slack`` read::

    PASS  slack        30 of 30 items passed
    figures: power_mw=78.038 period_ns=6.45 setup_slack_ns=0.030653 hold_slack_ns=0.066618

with 11.18 mW of clock power. The respin's power goal rows left
``signoff/pending`` with the base's.

Not run
-------

- The whole ``make signoff``: DRC, LVS, antenna, IR drop, crossings and
  the rest of sign-off have not run on this layout, nor has the respin's
  sign-off.
- The hand-off views were not rebuilt.
