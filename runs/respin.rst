Respin
======

The respin adds the rotation skip and the overflow flag to the routed base
revision by rewiring spare cells. We built it with ``make eco`` into
``build/ifd_eco`` from the base layout with a BUF4 in every spare cluster
(flow of 925cade, routed +0.049 ns setup and +0.041 ns hold in its final
report). The make rules are those of bdcb5ae, with the tools' rules of
c0358a7, and every figure below comes from these runs.

The respin is built in these steps:

- ``eco-src``: ``scripts/apply_eco.sh`` copies ``rtl/``, ``tb/``,
  ``tests/`` and ``design.json`` to ``build/ifd_eco/src`` and applies the
  three patches of ``eco/``. It also writes ``build/ifd_eco/design.json``
  for sign-off, which names the copy's files from the project's root and
  defines ``CASE_FOLDER`` for the bench.
- ``eco-synth``: the patched copy through the base's synthesis script
  (126,130 cells, 13,941 registers, against 125,954 and 13,940 for the
  base). This netlist is sign-off's ``files.synth`` for the respin.
- ``eco-route``: ``flow/eco.tcl`` on ``build/ifd/6_4_final.odb``. It
  writes ``6_4_final.odb``, ``final.def``, ``final.v`` and both extracted
  SPEF files, as the base's last step does. The step took 65 s, of which
  the detailed router took 12 s.
- ``eco-gds``: the GDS merge of the respin's DEF.

Each step has a content stamp in ``build/ifd_eco/stamps``. The route's
stamp holds the base's final stamp, so a new base layout builds the
respin again.

Gate count and spare-cell map
-----------------------------

``scripts/spare_map.py`` compares the two final DEFs. No instance was
added, removed, moved or resized, 25 nets were added and 37 have other
connections. Outside the spare cells only two pins moved, the zero-test
gate's input and the D input of the register behind ``STATUS[5]``::

    rewired _138021_/B from u_jacobi.gen_unit[0].u_unit.rot_mag_low_zero to eco_low_or_enable_0
    rewired u_regs.cross_rdata[5]$_DFFE_PP_/D from _026485_ to eco_read5_bit

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - of them BUF4
     - limit
     - longest new or extended net (half-perimeter)
   * - rotation skip
     - 4 (2 INV, 1 NAND2, 1 BUF4)
     - 1
     - 30
     - ``eco_skip_enable_0``, 414 um
   * - overflow flag
     - 22 (2 INV, 2 NAND2, 1 NAND3, 4 NOR2, 2 NOR3, 10 BUF4, 1 flop)
     - 10
     - 30
     - ``g_lane[0].u_lane.ovf_im_q``, 1,109 um

The flag flop is ``spare_117_flop_0``, which the script placed 40% of the
way from the lanes to the register block. The map
(``build/ifd_eco/spare_map.csv``) has one row for each used spare, with
its place in um and its change. An excerpt::

    cell,type,x_um,y_um,change
    spare_117_flop_0,sg13g2_sdfrbpq_1,1199.76,1343.79,overflow_flag
    spare_117_nor2_0,sg13g2_nor2_1,1212.00,1340.01,overflow_flag
    spare_117_nor2_1,sg13g2_nor2_1,1212.00,1347.57,overflow_flag
    spare_135_buf4_0,sg13g2_buf_4,1630.08,1483.65,overflow_flag
    spare_153_buf4_0,sg13g2_buf_4,2056.32,1631.07,overflow_flag
    spare_196_nand2_0,sg13g2_nand2_1,2154.24,1691.55,overflow_flag
    spare_152_buf4_0,sg13g2_buf_4,1908.96,1634.85,rotation_skip
    spare_191_inv_0,sg13g2_inv_1,1628.40,2046.87,rotation_skip
    spare_191_nand2_0,sg13g2_nand2_1,1632.96,2035.53,rotation_skip
    spare_226_inv_0,sg13g2_inv_1,1695.60,1835.19,rotation_skip

The base's spare check (``scripts/check_spares.py``) on the respin's DEF
still finds 3,641 spare cells in 331 clusters (2.29% of 159,084
instances), every kind in every cluster and every cell within 124.2 um of
a cluster. It fails only on the tie test, where 39 spare inputs have left
their ties. ``make eco-spares`` checks that these 39 are exactly the
inputs that the used spares took.

Routed timing
-------------

The ECO step times the respin with its own extraction at both corners, as
the base's last step does.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - worst setup, slow corner
     - +0.049 ns
     - +0.048 ns
   * - setup TNS
     - 0
     - 0
   * - worst hold
     - +0.041 ns
     - +0.042 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - nets with new wires
     -
     - 62 rewired, 68 neighbours moved by the router

The new paths end at three registers:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup (ns)
     - hold (ns)
     - worst path
   * - ``rot_skip_q`` D (rotation skip)
     - +2.014
     - +0.389
     - from ``u_jacobi.u_ctrl.offset_q[2]``, a base path
   * - ``spare_117_flop_0`` D (flag register)
     - +1.087
     - +0.505
     - ``status_read_strobe`` (AND4 ``_151495_``) through two BUF4 and
       three NOR2
   * - ``cross_rdata[5]`` D (STATUS read)
     - +1.771
     - +0.347
     - from ``u_regs.access_addr_q[1]``

Each new connection was also timed on its own, in a session that read
the respin's database with the same extraction (``report_checks
-through`` each spare input that a change drives):

.. list-table::
   :header-rows: 1

   * - change
     - path
     - setup (ns)
     - hold (ns)
   * - rotation skip
     - ``rot_mag_low_zero``, INV, NAND2 into the zero test, to
       ``rot_skip_q``
     - +2.692
     - +0.564
   * - rotation skip
     - ``CONTROL[4]``, BUF4, INV, NAND2 into the zero test, to
       ``rot_skip_q``
     - +3.999
     - +0.524
   * - overflow flag
     - lane flags through the first NOR3 and the NAND3, to the flag
       register
     - +2.565
     - +0.540
   * - overflow flag
     - the other lane flags (second NOR3 and NOR2 into the NAND3)
     - +3.239, +3.367
     - +0.594, +0.670
   * - overflow flag
     - ``status_read_strobe`` into the hold term, to the flag register
     - +1.087
     - +0.654
   * - overflow flag
     - the flag around its own loop
     - +4.370
     - +0.505
   * - overflow flag
     - ``status_read_strobe`` and the flag into the read OR, to
       ``cross_rdata[5]``
     - +2.000, +3.929
     - +0.420, +0.531

The flag register's worst path is the long strobe path, which the spare
mix was changed for. It arrives at 6.853 ns, against 7.940 ns required::

    5.550 ^ _151495_/X (sg13g2_and4_1)
    5.821 ^ spare_153_buf4_0/X (sg13g2_buf_4)
    6.131 ^ spare_135_buf4_0/X (sg13g2_buf_4)
    6.263 v spare_117_nor2_0/Y (sg13g2_nor2_1)
    6.550 ^ spare_117_nor2_1/Y (sg13g2_nor2_1)
    6.850 v spare_260_nor2_0/Y (sg13g2_nor2_1)
    6.853 v spare_117_flop_0/D (sg13g2_sdfrbpq_1)
            1.087   slack (MET)

On the same base the margins script had estimated +2.490 ns of setup for
the rotation skip, and between +0.422 and +1.372 ns for the strobe path,
depending on the flag flop's place (run record Spare cells, section A
BUF4 in every cluster). The respin's script chooses the place with the
shortest longest wire, not the best estimated slack, and its choice gives
+1.087 ns routed. No new path fails, at either corner.

Base-layer XOR
--------------

``scripts/xor_base_layers.py`` XORs the two revisions' GDS on the layers
from Activ through Cont in the kit's layer list, with PWell and EXTBlock,
by tiles on 4 threads (120 s). Every XOR is empty, and the shape counts
agree on every layer.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - base shapes
     - respin shapes
     - XOR shapes
   * - Activ.drawing
     - 1/0
     - 4,063,341
     - 4,063,341
     - 0
   * - GatPoly.drawing
     - 5/0
     - 3,128,678
     - 3,128,678
     - 0
   * - NWell.drawing
     - 31/0
     - 615,155
     - 615,155
     - 0
   * - pSD.drawing
     - 14/0
     - 984,737
     - 984,737
     - 0
   * - Cont.drawing
     - 6/0
     - 12,156,201
     - 12,156,201
     - 0
   * - Activ.filler, GatPoly.filler, PolyRes, nBuLay (drawing, block),
       PWell (drawing, block), nSD (drawing, block), SalBlock,
       ThickGateOx, EXTBlock
     - 
     - 0
     - 0
     - 0

Equivalence
-----------

``make eco-equiv`` proves the respin in two steps with the equivalence
tool on 4 threads (its settings are in ``tools/``):

.. list-table::
   :header-rows: 1

   * - golden
     - candidate
     - result
     - time
   * - patched RTL (word-level reference)
     - patched RTL's synthesis, helped by its intermediate netlists
     - EQUIVALENT, 3,845 compare points
     - 110 s
   * - patched RTL's synthesis
     - respin's final netlist, ``scan_en`` and ``scan_mode`` held at 0,
       ``scan_out`` a wire on both sides
     - EQUIVALENT, 45,652 compare points
     - 55 s

We first tried the final netlist against the RTL's reference directly.
That run ended undecided (exit 2) after 2,708 s, with no relation found
between the registers. A second try helped by the base's intermediate
netlists was stopped after 960 s, when the machine ran short of memory. Sign-off's own equiv check (final netlist against
``files.synth``) passed 6 of 6 items as well.

Testbench, reset and scan checks
--------------------------------

``make eco-bench`` ran the twelve runs of the copy's ``design.json`` in
the simulator on the patched RTL, and all passed, among them
``saturation,overflow_flag`` (1,195,429 cycles) and
``zero_offdiag,rotation_skip`` (1,026,006 cycles). Sign-off's bench check
on the respin's configuration passed 16 of 16 items.

``make eco-xcheck`` (the four-state reset check on the patched RTL)
passed::

    XCHECK PASS 3390 clk edges (0 with rpt_valid) and 1089 reg_clk edges (16 with reg_ack) checked, no unknown control output

``make eco-scan-sim`` traced 16 chains in the respin's final layout
(14,271 flops, the flag flop among them) and shifted through each with no
mismatch::

    SCAN SHIFT PASS: 16 chains, 1247 cycles

Hand-off views
--------------

``make views REVISIONS=ifd_eco VIEWS_DIR=build/ifd_eco/views`` wrote the
respin's views and read them back, with 30 checks passed and none failed.
The timing views give these worst slacks (without the block's assumed
driving cell):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.048
     - +0.096
   * - typ
     - +1.173
     - +0.077
   * - fast
     - +1.721
     - +0.039

Sign-off
--------

We started the whole sign-off run of ``signoff/ifd_eco.toml`` (without
``--record``, on 4 cores) three times. Each time the kernel ended it for
lack of memory (exit 137) while another whole sign-off run went on beside
it: twice the base's on a fresh clone, during its DRC decks, and once this
respin's own recorded run on a fresh clone. No run reached its verdict.
Every check that finished passed (in the third run, unless noted):

.. list-table::
   :header-rows: 1

   * - check
     - items passed
     - notes
   * - lock
     - 1 of 1
     -
   * - design
     - 14 of 14
     - the design description in ``build/ifd_eco``
   * - size
     - 2 of 2
     -
   * - structure
     - 7 of 7
     - 12 listed unread inputs, as in the base
   * - crossings
     - 5 of 5
     -
   * - placement
     - 3 of 3
     -
   * - grid
     - 7 of 7
     -
   * - antenna
     - 1 of 1
     -
   * - equiv
     - 6 of 6
     - final netlist against the patched synthesis, ``scan_en`` and
       ``scan_mode`` at 0, ``scan_out`` not compared
   * - frozen
     - 7 of 7
     - start ``build/ifd/final.def``, with placement, base layers, ports,
       pins, pin order, outline and clock tree kept
   * - bench
     - 16 of 16
     - patched RTL and bench
   * - coverage
     - 3 of 3
     -
   * - electrical
     - 19 of 19
     - second run
   * - parasitics
     - 3 of 3
     - second run
   * - slack
     - 30 of 30
     - second run
   * - corners
     - 12 of 12
     - second run

The second run's timing reports give the respin +0.035 ns of setup at the
slow corner in ``func`` and +0.042 ns of hold at the fast corner. The
base's sign-off run on a fresh clone at 25e87ee, whose final DEF is the
same file as the one the respin starts from, gave +0.036 ns and +0.043 ns.

The checks drc, lvs, routing, clocks, sdc, constrained, exceptions,
macros, power, ir, rtl, gatesim, mutants, goals and record were not
reached in any of the three runs. A separate run of ``--only
frozen,goals`` on one core then gave the respin's own goals::

    PASS  frozen       7 of 7 items passed, 347 s
    cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0; nets_rerouted 130

The 130 rerouted nets are the 62 that the ECO rewired and the 68 whose
wires the router moved. The three goals of the limits file
(``die_area_um2``, ``bench_vector_cycles``, ``decomposition_work``) had no
figure in that partial run, so it ended with FAIL on goals, as such a run
must.

Recorded sign-off run
---------------------

The recorded run followed, alone on the machine but for the end of the
base's run: on a fresh clone of fc351b4 whose ``build/`` held the base as
``make signoff`` had built it at 25e87ee (``make gds equiv power-check``
rebuilt nothing), we ran the steps of ``make signoff`` that follow the
base's sign-off: ``make eco eco-check eco-power-check``, then ``signoff
run signoff/ifd_eco.toml --record``, then ``make eco-xor eco-map
eco-spares eco-equiv eco-bench eco-xcheck eco-scan-sim``. The sign-off
command gave ``SIGNOFF PASS ifd_eco`` in 115 minutes (DRC took 6,893 s
of it), and its row was committed in ``runs/signoff.csv``. Every own
check after it passed: the XOR (0 of 17 layers failed), the spare map
(4 and 22 gates), the spare check's comparison, both equivalence proofs
(EQUIVALENT), the bench (12 of 12), the reset check and the scan shift.

.. list-table::
   :header-rows: 1

   * - figure
     - base (third run, 25e87ee)
     - respin (this run)
   * - setup slack, slow corner
     - +0.036 ns
     - +0.035 ns
   * - hold slack, fast corner
     - +0.043 ns
     - +0.042 ns
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (130 nets rerouted)
   * - frozen placement, base layers, ports, pins, pin order, outline,
       clock tree
     -
     - 0 changes each
   * - static IR drop, VDD and VSS
     - 0.188% and 0.098%
     - 0.188% and 0.098%
   * - power, workload, typical corner
     - 100.1 mW
     - 100.1 mW
   * - line and branch coverage
     - 99.2% and 98.4%
     - 99.2% and 98.4% (of the patched RTL)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0 (283,285 instances and 160,107 nets compared)

The lock check had nothing to compare, because the clone has no copy of
the locked limits beside it, and its line is left out of the excerpt. The
record check compares nothing in a run
that writes the record, so it shows N/A there.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  structure    7 of 7 items passed, 180 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  antenna      1 of 1 items passed, 310 s
    PASS  crossings    5 of 5 items passed, 418 s
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  macros       11 of 11 items passed, 568 s
    PASS  equiv        6 of 6 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  parasitics   3 of 3 items passed, 719 s
    PASS  electrical   19 of 19 items passed, 720 s
    PASS  slack        30 of 30 items passed, 760 s
    PASS  corners      12 of 12 items passed, 780 s
    PASS  frozen       7 of 7 items passed, 1196 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  clocks       16 of 16 items passed, 1333 s
    PASS  constrained  19 of 19 items passed, 1338 s
    PASS  sdc          21 of 21 items passed, 1348 s
    PASS  routing      6 of 6 items passed, 1796 s
    PASS  power        4 of 4 items passed, 1953 s
    PASS  rtl          7 of 7 items passed, 2041 s
    PASS  lvs          11 of 11 items passed, 2589 s
    PASS  ir           2 of 2 items passed, 2808 s
    PASS  drc          3 of 3 items passed, 6893 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ifd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Failing inputs
--------------

Each of the respin's own checks was given a bad input once:

- The XOR, with a copy of the respin's GDS in which one inverter was
  flattened into the top cell and its transistor's Activ shape moved
  0.2 um up. It failed with exit code 1::

      FAIL  Activ.drawing         1/0    base    4063341  respin    4063341  xor       0.3240 um2      2 shapes  within (1087.510, 85.235) (1088.320, 86.555) um
      1 of 17 base layers failed in 120 s

  A first try moved the inverter's supply strip along its row instead.
  That strip overlaps its neighbours, so the merged layer, and therefore
  the mask, did not change, and the XOR rightly passed. A missing respin
  GDS ended with ``FAIL  no such file`` and exit code 1.
- The spare map, with a copy of the respin's DEF in which a logic gate
  (``_138021_``) drives the flag register's D in place of the spare NOR2.
  It failed with exit code 1::

      FAIL  _138021_ is not a spare cell, but its output Y moves from _026082_ to eco_flag_d

- The spare check's comparison, with the check's output edited to 40
  inputs off their ties::

      FAIL  spare check: 40 spare inputs are off their ties, but the used spares took 39

- The second equivalence job, with the base's synthesis (which has
  neither change) in place of the patched one. It did not pass: exit 2
  after 712 s, with no relation found between the registers and 383
  registers without a partner.

Not run
-------

- ``make signoff`` was not run whole as one command on a fresh clone:
  the base's part ran at 25e87ee (``signoff_third.rst``) and the
  respin's part as its separate steps at fc351b4 (section Recorded
  sign-off run). ``make ci`` ran whole on a clean clone of e2dad8a and
  passed in 29 minutes, the respin's ECO step and equivalence included.
- ``make eco-power-check`` was not run in the build folder of the
  first runs, which had no supply-source list of the base. In the
  recorded run it passed (382 VDD and 357 VSS points).
- The kit's stricter antenna deck was not run on the respin's GDS.
- The first three whole sign-off runs of the respin did not reach their
  verdict (section Sign-off). The recorded run did.
