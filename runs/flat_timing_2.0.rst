Flat timing of the two-unit derivative, first figures
=====================================================

Sign-off times the derivative's top against the partition's Liberty views
and the partition alone against its port budgets, so no sign-off check
sees a path across the boundary as it is. ``make flat-timing`` times the
whole: the top's netlist with both instances of ``ifd_rotation_unit``
(``u_jacobi.gen_unit[0].u_unit`` and ``u_jacobi.gen_unit[1].u_unit``)
linked from the partition's final netlist, the top's parasitics, and the
partition's parasitics read once for each instance. Each corner and mode
is a session of its own with one corner's Liberty loaded, and a checker
reads the six logs. For each check (setup and hold) a session prints the
worst slack of the whole design and, for each instance, of four classes:

.. list-table::
   :header-rows: 1

   * - class
     - paths
   * - ``inside``
     - start and end inside the instance
   * - ``into``
     - pass one of its input pins and end inside it
   * - ``out``
     - start inside it and pass one of its output pins
   * - ``through``
     - pass an input pin and an output pin, so a combinational path
       through the instance; no path is a valid result here only

The checker fails a missing corner, mode, instance or class, a line that it
cannot parse, a cell that links to nothing, an instance list that differs
from the instances in the netlist, and a negative slack. With the top's
parasitics it also fails any loaded net left without parasitics and any net
whose parasitics stop at a level's edge. A top without parasitics or with
ideal clocks passes only with ``--estimate``, which the make rule gives for
``FLAT_TOP_PARASITICS=none`` or ``FLAT_CLOCKS=ideal``, and the checker then
says that the figures are estimates.

The top is not routed yet, so these are first figures: the synthesized top
with ideal wires and clocks, and the top's clock-tree stage with
wire estimates from the placement. The partition is the one that ``make
ci`` built at b727782 on 4 threads (``UNIT_BUILD`` pointed at that build
folder), because the layout depends on the thread count and this machine's
share was 3 threads. Main's boundary is timed here: the boundary of review
finding H1 is not on main.

The partition alone
-------------------

To see that the script times what sign-off times, we ran it on the
partition's final netlist alone, as its top, with its own constraints
(``flow/flat_timing.tcl`` run directly, with ``FLAT_TOP=ifd_rotation_unit``
and no instances). On
the flow's extraction it gives the figures of the partition's timing views
exactly, and on the parasitics of a sign-off run of the partition's timing
groups (on the same final DEF, byte for byte) it is within 1 ps of
sign-off in ``func``:

.. list-table::
   :header-rows: 1

   * - corner, ``func``
     - script, flow's extraction
     - the views' sessions
     - script, sign-off's parasitics
     - sign-off
   * - slow, setup / hold (ns)
     - +0.027 / +0.268
     - +0.027 / +0.268
     - +0.044 / +0.270
     - +0.045 / +0.270
   * - typ
     - +0.803 / +0.188
     - +0.803 / +0.188
     - +0.809 / +0.188
     - +0.810 / +0.188
   * - fast
     - +1.240 / +0.107
     - +1.240 / +0.107
     - +1.246 / +0.107
     - +1.246 / +0.107

The typical file made from the slow extraction by the make rule equals the
partition's typical view after its header. In ``shift`` the hold figures
equal sign-off's, but setup differs by up to 43 ps on the path to
``scan_out[1]`` (+28.116 against +28.159 ns at the slow corner, +28.764
against +28.793 at typ, +29.150 against +29.154 at fast), with 28 ns of
slack. We have not traced it; the path ends at an output whose budget
counts from the mean clock arrival, which the two tools compute by procedures of
their own.

Synthesized top
---------------

``make flat-timing FLAT_TOP_NETLIST=build/ifd_dual/synth.v
FLAT_TOP_PARASITICS=none`` on the top's synthesis at b727782 (made in this
branch's build folder, byte-identical to the top's own build). The top has
no wires and no clock tree, so its clocks are ideal, and the figures inside
the instances are not the partition's own (there is no skew). Slack in ns,
at 5.88 ns in ``func`` and 40 ns in ``shift``:

.. list-table::
   :header-rows: 1

   * - corner, mode, check
     - all
     - [0] inside
     - [0] into
     - [0] out
     - [1] inside
     - [1] into
     - [1] out
   * - slow func setup
     - **-0.040**
     - +0.065
     - +2.472
     - +2.437
     - +0.065
     - +2.459
     - +2.453
   * - slow func hold
     - **-0.821**
     - +0.481
     - +0.535
     - +0.560
     - +0.481
     - +0.534
     - +0.817
   * - slow shift setup
     - +2.767
     - +34.185
     - +36.592
     - +36.557
     - +34.185
     - +36.579
     - +36.573
   * - slow shift hold
     - **-0.821**
     - +0.481
     - +0.535
     - +0.560
     - +0.481
     - +0.534
     - +0.817
   * - typ func setup
     - +1.305
     - +2.201
     - +3.717
     - +3.662
     - +2.201
     - +3.705
     - +3.674
   * - typ func hold
     - **-0.512**
     - +0.278
     - +0.318
     - +0.331
     - +0.278
     - +0.317
     - +0.486
   * - typ shift setup
     - +2.860
     - +36.321
     - +37.837
     - +37.782
     - +36.321
     - +37.825
     - +37.794
   * - typ shift hold
     - **-0.512**
     - +0.278
     - +0.318
     - +0.331
     - +0.278
     - +0.317
     - +0.486
   * - fast func setup
     - +1.603
     - +3.419
     - +4.404
     - +4.373
     - +3.419
     - +4.402
     - +4.380
   * - fast func hold
     - **-0.342**
     - +0.168
     - +0.193
     - +0.199
     - +0.168
     - +0.192
     - +0.300
   * - fast shift setup
     - +2.907
     - +37.539
     - +38.524
     - +38.493
     - +37.539
     - +38.522
     - +38.500
   * - fast shift hold
     - **-0.342**
     - +0.168
     - +0.193
     - +0.199
     - +0.168
     - +0.192
     - +0.300

No path runs through either instance (``through`` is empty in every
session). All seven failures are the top's memory paths, which depend on
the memories' clock lead that only the tree builds:

::

    FAIL  slow func setup all -  -0.040 ns  g_lane[0].u_lane.u_sum_im.u_macro/A_DOUT[0] -> g_lane[0].u_lane.read_im_q[0]$_DFF_P_/D
    FAIL  slow func hold all -  -0.821 ns  u_snapshot.strip_sums_q[63]$_DFF_P_/Q -> u_snapshot.g_macro[0].u_macro.u_macro/A_DIN[63]
    flat timing FAIL: 108 results, 7 failing or without a path, 0 faults in the logs

Top at its clock-tree stage
---------------------------

The top's flow is being built on its own branch. Its clock-tree database
(``5_cts.odb``, built from branch dual-flow at a0f867f, where the
partition's ``clk`` pin is driven early by the partition's insertion
delay) was read by ``make flat-timing-estimate`` (``DUAL_BUILD`` pointed
at that build folder), which writes the top's netlist and the placement's
wire estimates as SPEF and runs the flat timing on them with propagated
clocks. The typical corner takes the slow file, and the slow and fast
files are the same estimate, without the extraction's corner scaling. These
are estimates from placement, not extraction.

The estimate file leaves out 4,077 loaded nets. A first run counted them
as nets without parasitics and failed every session::

    FAIL  slow func: 4077 loaded nets without parasitics, 0 only partly annotated

All 4,077 are constant after the constraints are read (1,325 at 0 and 2,752
at 1): 1,618 tie cells (of the spares, the memories and two of the
synthesis) and 2,459 buffers
that repair put on tie nets. A constant net has no timing, so the script
now counts such drivers apart (``constant=4077``), and the run passes as an
estimate::

    flat timing PASS as an estimate: 108 results, 0 failing or without a path, 0 faults in the logs

Every class meets at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - corner, mode, check
     - all
     - [0] inside
     - [0] into
     - [0] out
     - [1] inside
     - [1] into
     - [1] out
   * - slow func setup
     - +0.034
     - +0.034
     - +0.392
     - +0.484
     - +0.034
     - +0.329
     - +0.518
   * - slow func hold
     - +0.186
     - +0.436
     - +0.946
     - +1.164
     - +0.436
     - +0.743
     - +1.439
   * - slow shift setup
     - +0.983
     - +34.153
     - +27.106
     - +26.205
     - +34.153
     - +27.850
     - +27.861
   * - slow shift hold
     - +0.186
     - +0.436
     - +0.946
     - +1.165
     - +0.436
     - +0.743
     - +1.439
   * - typ func setup
     - +1.043
     - +2.163
     - +2.274
     - +1.943
     - +2.163
     - +2.213
     - +2.433
   * - typ func hold
     - +0.143
     - +0.241
     - +0.606
     - +0.602
     - +0.241
     - +0.448
     - +0.767
   * - typ shift setup
     - +1.557
     - +36.283
     - +27.956
     - +27.533
     - +36.283
     - +28.547
     - +28.511
   * - typ shift hold
     - +0.143
     - +0.241
     - +0.606
     - +0.602
     - +0.241
     - +0.449
     - +0.767
   * - fast func setup
     - +1.399
     - +3.389
     - +2.850
     - +2.704
     - +3.389
     - +3.179
     - +3.389
   * - fast func hold
     - +0.087
     - +0.110
     - +0.420
     - +0.287
     - +0.110
     - +0.291
     - +0.457
   * - fast shift setup
     - +1.897
     - +37.509
     - +28.440
     - +28.294
     - +37.509
     - +28.943
     - +28.979
   * - fast shift hold
     - +0.087
     - +0.110
     - +0.420
     - +0.287
     - +0.110
     - +0.291
     - +0.457

The worst path of the whole is inside instance 0 (+0.034 ns at the slow
corner, against +0.027 ns for the partition alone on the same extraction),
so the top's tree keeps the partition's own skew. The boundary has margin
at this stage: into the instances +0.392 and +0.329 ns (the Jacobi
control's ``column_y_q`` to the unit's ``diagonal_q`` and ``operand_v_q``),
out of them +0.484 and +0.518 ns (``write_valid_q`` to the matrix store),
and hold at the fast corner +0.287 ns or more. Instance 1 is the tighter
one into the unit and instance 0 out of it. The memory paths that failed on the synthesized
top meet here. The boundary nets join: no driver is left partly annotated,
so each instance's parasitics continue the top's at its pins. A probe on
the top's global placement before repair, with the same estimate, gave
-12.2 ns into the instances (unbuffered nets) and is not used.

Bad inputs
----------

Each of these was seen to fail, on the synthesized top unless said:

- a wrong instance path (``gen_unit[2]``) or one instance left out of
  ``FLAT_INSTANCES``: the session stops, naming both lists;
- a missing SPEF (a partition folder without extraction, or a sign-off
  folder without ``parasitics/``): make stops before any session, with
  "No rule to make target";
- a partition netlist without the partition's module: two unlinked cells,
  and the session stops;
- a slow file without the flow's scaled capacitance unit (an estimate file
  put in the partition's place): the typical copy is refused;
- a session limit of 2 s (``FLAT_TIMEOUT``): the session is stopped and
  fails;
- the clock period cut to 3.0 ns in a copy of the ``func`` constraints: 17
  results fail, among them into the instances -0.408 and -0.421 ns and out
  of them -0.443 and -0.427 ns at the slow corner;
- the checker given five of the six logs ("typ shift: no session"), a slack
  changed to ``+2.47x`` (unparsed line, then no result for that class), a
  session cut before its last lines ("0 'done' lines"), a log given twice,
  and a list of one instance;
- the top without parasitics and with ideal clocks, without ``--estimate``
  (a fault in each session);
- the clock-tree netlist with the estimate file of the top's global
  placement, an earlier stage: 24,691 switching nets without parasitics
  and 212 only partly annotated in each session.

Run time and memory
-------------------

.. list-table::
   :header-rows: 1

   * - design timed
     - one session
     - peak memory
     - six sessions and the checker
   * - partition alone (47,726 cells)
     - 1 s
     - 170 MB
     -
   * - synthesized top with both instances (188,521 cells)
     - 3 to 4 s
     - 590 MB
     - 23 s
   * - top at the clock-tree stage with both instances, 63 MB of top SPEF
     - 4 to 7 s
     - 990 MB
     - 32 s, with 2 s for the estimate

All on 3 threads, one session at a time. The routed top's run time is not
measured yet.

Not checked and open
--------------------

- The routed top has not been timed: no top extraction exists yet, and the
  flat timing is not in CI or ``make signoff``. Its default inputs are the
  top's ``build/ifd_dual/final.v`` and ``extracted_{slow,fast}.spef``, and
  ``FLAT_SIGNOFF_TOP`` and ``FLAT_SIGNOFF_UNIT`` take a sign-off run's
  ``layout/final.v`` and ``parasitics/CORNER.spef``. Only the partition's
  side of that was run (the sign-off parasitics above, read for both
  instances of the synthesized top).
- The port budgets count from the mean clock arrival, and in the flat
  session that mean takes the partitions' registers too, where sign-off's
  top run sees the partitions as macros. At the clock-tree stage (slow
  corner) the mean of ``clk`` was 2.2132 ns flat against 2.2171 ns with the
  partitions as their slow view, 4 ps apart, and that of ``reg_clk`` the
  same in both. It has to be measured again on the routed top.
- The ``shift`` setup difference to sign-off on the partition's scan
  output is not traced.
- The figures at the clock-tree stage rest on placement estimates, and
  those of the synthesized top on ideal wires and clocks; neither is a
  sign-off figure.
