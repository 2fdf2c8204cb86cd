The 170 MHz grade
=================

Release 1.2 closes the block at 5.88 ns, where release 1.1 closed at
6.45 ns. Before any change we timed release 1.1's own layouts at 5.88 ns
and grouped the failing endpoints by unit and path class. The study is
``make path-classes``, which times one stage's database with the
functional SDC at ``STUDY_PERIOD`` (default 5.88 ns) and writes each
failing endpoint's worst path to ``build/ifd/study_5.88/STAGE.csv`` and
the grouped table to ``STAGE.rst`` (``flow/path_classes.tcl``,
``scripts/path_classes.py``). Only stages with a clock tree can be timed
there, because the clocks are propagated.

Release 1.1 at 5.88 ns
----------------------

The layout is release 1.1's, rebuilt by ``make gds`` at 9fa8729 (routed
setup +0.032 ns and hold +0.042 ns at 6.45 ns, as in the release run).
The routed stage at 5.88 ns reads -0.538 ns and -391.4 ns of TNS over
1,671 endpoints; the clock stage reads -0.372 ns and -214.1 ns over
1,033. A unit is the first level of the hierarchy (the Jacobi array's
second), and lanes and rotation units are taken together.

.. list-table:: routed stage of release 1.1 (``STUDY_STAGE=6_4_final``)
   :header-rows: 1

   * - path class
     - from
     - to
     - endpoints
     - worst (ns)
     - cells
   * - register to register
     - ``u_jacobi.u_ctrl``
     - ``u_jacobi.gen_unit[*]``
     - 198
     - -0.538
     - 40
   * - register to register
     - ``u_jacobi.gen_unit[*]``
     - ``u_jacobi.gen_unit[*]``
     - 410
     - -0.529
     - 37
   * - register to register
     - ``u_jacobi.gen_unit[*]``
     - ``u_jacobi.u_store``
     - 46
     - -0.526
     - 21
   * - register to register
     - ``u_ingest``
     - ``g_lane[*]``
     - 86
     - -0.515
     - 32
   * - input port
     - ``rpt_ready``
     - ``u_report_fifo``
     - 80
     - -0.513
     - 11
   * - memory read
     - ``g_lane[*]``
     - ``g_lane[*]``
     - 90
     - -0.510
     - 3
   * - register to register
     - ``g_lane[*]``
     - ``g_lane[*]``
     - 51
     - -0.509
     - 29
   * - register to register
     - ``u_jacobi.u_store``
     - ``u_jacobi.u_store``
     - 420
     - -0.506
     - 33
   * - register to register
     - ``u_jacobi.u_store``
     - ``u_excess``
     - 62
     - -0.500
     - 28
   * - register to register
     - ``u_excess``
     - ``u_excess``
     - 25
     - -0.463
     - 35
   * - register to register
     - ``u_core_reset_sync``
     - ``u_snapshot``
     - 12
     - -0.456
     - 20
   * - register to register
     - ``u_snapshot``
     - ``u_snapshot``
     - 54
     - -0.399
     - 21
   * - memory read
     - ``u_snapshot``
     - ``u_snapshot``
     - 23
     - -0.345
     - 3
   * - register to register
     - ``u_jacobi.u_ctrl``
     - ``u_jacobi.u_store``
     - 84
     - -0.286
     - 13
   * - register to register
     - ``u_ingest``
     - ``u_acc_ctrl``
     - 26
     - -0.248
     - 31
   * - three more classes
     - 
     - 
     - 4
     - -0.006
     - 

Release 1.1's repair stopped at its own margins for 6.45 ns, so most
classes sit near -0.5 ns and the table alone does not tell which of them
are bound by their logic. A first trial therefore ran the whole flow
from synthesis with only the period and the settings that follow it
changed. Placement's repair then ended at -0.236 ns (tns -8.3) and the
clock stage at -0.430 ns (tns -107.8) over 618 endpoints in 8 classes,
and global routing overflowed by 4 gcell edges. The classes that
placement and the tree left are the ones bound by their structure.

.. list-table:: clock stage of the first trial at 5.88 ns, and the plan
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - cause in the worst paths
     - fix planned
     - gain expected
   * - rotation unit to itself: element update and phase generator
     - 267
     - -0.430
     - the element update's products and sums in one cycle (36 to 44
       cells), the phase generator's two micro-rotations a cycle
     - a pipeline stage where the turn's schedule allows it, shift
       selects decoded a cycle early
     - 0.3 to 0.5 ns
   * - Jacobi control to the rotation unit
     - 126
     - -0.409
     - ``micro_step_q`` reaches every shifter of the vectorings through
       0.52 ns of buffers before any logic (49 to 54 cells)
     - copies of the step next to the shifters, loaded from the
       control's next value
     - about 0.5 ns
   * - ingest to the lanes
     - 35
     - -0.314
     - the samples cross the die to the lanes between the macro strips
       and enter the products in the same cycle (34 cells)
     - the samples registered at the lanes, the control delayed to match
     - the wire, about 0.4 ns
   * - lanes' memory reads
     - 97
     - -0.261
     - the read takes 5.6 ns derated; in release 1.1's routed layout
       the memories lead their capture registers by 0.16 to 0.39 ns,
       derates included
     - each memory's tap set against its own capture registers for a
       lead of 0.75 ns, the clock report failing any below 0.7 ns
     - 0.5 ns, paid by the write side
   * - ``rpt_ready`` to the report FIFO
     - 72
     - -0.238
     - ``rpt_ready`` arrives 3.5 ns in and selects the head's 64 bits
       through the load decision, and reaches the store's 15 clock gates
     - the next head chosen before ``rpt_ready``, which then only
       selects it against the head held; the gates' enables taken off it
     - about 0.3 ns
   * - lanes to themselves
     - 5
     - -0.167
     - products to sums (30 cells)
     - with the lanes' change
     - 
   * - snapshot memory reads
     - 15
     - -0.078
     - as the lanes' reads
     - as the lanes' reads
     - 
   * - snapshot to itself
     - 1
     - -0.051
     - exponent search
     - repair
     - 

The lead is the capture registers' earliest clock less the memory's
latest, both at the slow corner with their derates and without the
common path's credit, as the clock report now prints it. At 5.88 ns the
2P read (5.294 ns at its load, 5.559 ns derated) with the capture
register's setup, the uncertainty and the wire needs 6.11 ns, so a read
fails with a lead below about 0.23 ns; 0.75 ns leaves the tree's spread
and placement's changes in hand.

The global route overflowed between the second pair of snapshot
memories (near 907, 288 um), where the read buses leave the snapshot
channel. It is judged again once the fixes above are in.

The fixes
---------

Each fix went in at its cause, and each was judged at placement and the
clock stage before routing.

- Memory reads: the clock stage sets each memory's tap against its own
  capture registers (``flow/cts.tcl``, b9145ef). Where no tree net before
  a gate gives the lead, even through repeaters, the capture registers'
  leaves get buffers of their own, in series until the lead is reached;
  their outputs keep the slack that this costs. The first working
  version, aimed at 0.75 ns, still left the snapshot memories at 0.37 to
  0.67 ns, since the tree's early nets lie far from the south edge and a
  chain of repeaters costs about 0.2 ns for every 300 um. With the
  capture buffers every lead reached 0.755 ns or more at the clock stage,
  and routing then moved one lead from 0.745 to 0.675 ns (trial j1), so
  the stage now aims at 0.8 ns and the checks hold 0.7 ns.
- ``rpt_ready``: the report FIFO works out its next head, count and
  pointers for a head taken and a head held, and ``rpt_ready`` only
  selects between them (8adc181). Synthesis put the path at +0.654 ns of
  its own estimate, against +0.494 ns with the select folded into the
  read mux.
- Rotation unit and Jacobi control: local step indices, one-hot selects
  decoded a cycle early, the angle vectoring's double micro-rotation as
  one sum, coefficients held as radix-4 digits (16cf967, 2ccd691,
  4f6d8d5; ``rotation_5.88.rst``).
- Ingest and lanes: samples registered at the lanes, the exponent's OR
  registered at each lane, copies of the loader's shift register, slot
  selects decoded a cycle early (b6398a4, 19b932c, 563e973, b89fe63;
  ``accumulator_5.88.rst``).
- Global routing overflowed by 3 to 8 gcell edges in the trials, at the
  corners of the monitor keep-out and between the snapshot memories.
  Global placement now spreads crowded spots (``-routability_driven``),
  after which no trial overflowed.
- The memories' constant pins share 444 tie cells (6df3067,
  ``memory_ties.rst``).

Integrated layout
-----------------

Trial j2 carries every fix above; its code is that of the release 1.2
branch. It ran ``make route`` and ``make ci`` at four layout threads.

.. list-table:: trial j2 at 5.88 ns, the flow's own reports
   :header-rows: 1

   * - stage
     - setup (ns)
     - TNS (ns)
     - from ``rpt_ready`` (ns)
     - least memory lead (ns)
   * - placement
     - +0.245
     - 0
     - +0.487
     - 
   * - clock stage
     - +0.305
     - 0
     - +0.450
     - 0.775
   * - global route, repaired
     - +0.156
     - 0
     - 
     - 
   * - detailed route
     - -0.256
     - -1.751
     - 
     - 
   * - routed repair, final
     - +0.055
     - 0
     - +0.469
     - 0.895

Hold ends at +0.072 ns. ``make path-classes STUDY_STAGE=6_4_final``
finds no failing endpoint at 5.88 ns. Synthesis gives 122,238 cells and
2,884,155 um2 with the macros (release 1.1: 126,520 cells and
2,913,360 um2), and the starting utilization is 61.6% (``make check``),
so the grade adds no area at synthesis. The routed standard-cell area is
2,261,472 um2, 1.0136 of release 1.1's (``make area-check``, limit
1.05), with 31,007 repair buffers. On the new RTL the mutant draw
catches 29 of 30 and 20 of 20 in control, with line and branch coverage
of 99.3% and 97.8% (``make ci``).

Clock power
-----------

The sign-off command's power check alone on trial j2 (``signoff run
--only power,goals``) gave 89.48 mW in all, within the goal of 92 mW, but
15.57 mW of clock power against 14.5 mW. The power estimate put 2.4 mW of
the clock tree in the memories' lead: 323 capture buffers (1.63 mW), most
of them stages in series on every leaf that drive only the next buffer
(about 4 uW each), and 17 BUF16 repeaters of the taps (0.80 mW). The
capture delay now grows by one trunk buffer ahead of up to eight leaf
buffers at each step, and the repeaters are BUF8 (0a3868a). On trial j3
the same check gives 88.10 mW and 14.31 mW, with 94 capture buffers, and
the capture delay reached the lead within three steps for every memory.

.. list-table:: trials j2 and j3 (the flow's reports, and sign-off's power check alone)
   :header-rows: 1

   * - figure
     - j2
     - j3
   * - placement, clock stage setup (ns)
     - +0.245, +0.305
     - +0.245, +0.258
   * - routed setup, hold (ns)
     - +0.055, +0.072
     - +0.033, +0.071
   * - least memory lead (ns)
     - 0.895
     - 0.881
   * - power, clock power (mW)
     - 89.48, 15.57
     - 88.10, 14.31
   * - routed standard-cell area (um2), of release 1.1's
     - 2,261,472 (1.0136)
     - 2,233,989 (1.0012)
   * - repair buffers
     - 31,007
     - 31,268

Respin routing on the current base
----------------------------------

On j3's base the respin's routed setup was -0.049 ns (tns -0.062 ns)
where the base ends at +0.033 ns. The path (``make eco`` on j3's final
database, then ``report_checks`` to
``u_jacobi.gen_unit[0].u_unit.sum_y_re_q[55]``) is the rotation unit's
element update, at +0.138 ns in the base. The detailed router had moved
the wire of the XOR ``_175654_``'s output net, a neighbour of the
rotation-skip nets, from 60.1 um to 89.2 um to make room: its load rose
from 19 to 32 fF and the XOR's delay from 0.322 to 0.439 ns, 0.187 ns
over the path.

The ECO step now gives the router the base's tight nets as first nets:
every signal net whose driver has less setup slack in the base than a
tenth of the period (0.588 ns; 57,979 nets on j3's base) is routed first
and gives way last, so the rewired nets go round them. Trials at 0.3 and
0.6 ns both kept +0.033 ns; the step itself, with the tenth of the
period, gives the respin +0.033 ns of setup and +0.072 ns of hold, no
instance changed, 58 rewired nets and 71 neighbours with new wires, no
router violation, and the base layers XOR empty (``make eco eco-check
eco-xor eco-map eco-spares`` on j3's base, 4 threads, 2 min 52 s).

Release run
-----------

The first ``make signoff`` on a fresh clone (e6534c1, the code of j2)
passed its record run of the base and twelve checks of the base's whole
run (among them bench, coverage, equiv, crossings and antenna) before the
machine's memory ran out: the whole run, the extra DRC rules beside it
(four rule sets of 2.4 to 4.8 GB) and three further equivalence runs of
other work took it all, and the kernel stopped the sign-off command. The
release run needs the machine to itself.

The respin's layout proof (``make eco-equiv``, its second proof) is
undecided on j2's respin: the equivalence checker's search for a relation
between the registers used up its share at 629 s and left 9,447 registers
of the synthesis unknown, with the flag register and the spare flops
unpaired. Release 1.1's respin passes the same job in 54 s. The sign-off
command's own equivalence check of j2's respin against the patched RTL
passes in 93 s, and the ECO step rewires 58 nets with no instance
changed.

On j3's respin, the proof with ``search: moved`` named the registers it
could not pair: the synthesis' flag register
``u_regs.status_overflow_q$_SDFF_PP0_`` and the spare flops; every other
register pairs by name. The proof's hints now pair the new register with
the spare flop that the spare map lists as used
(``tools/respin_hints.py``), and the checker, which believes nothing in a
hint, accepted its certificate in 5 s (``make eco-equiv`` 58 s on 4
threads, j3's base with the tight-net routing). The same job failed, as
it should, with the flag flop's D pin moved to another net in a copy of
the final netlist (NOT-EQUIVALENT, 181 s).
