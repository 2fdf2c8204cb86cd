Release 1.3
===========

Release 1.3 is release 1.2 with two repairs of its RTL, laid out again:

- The snapshot buffer counts a close as an overrun whenever its lane
  writes meet a channel whose snapshot the loader has not finished
  reading, and the new window takes the old one's place
  (``overrun_load_race.rst``).
- The Jacobi array runs five sweeps, the count that the specification's
  rule gives once the model's set holds covariances of several spread
  carriers (``sweeps_5.rst``). channel_cycles is 6,225 (6,428 for the
  first channel of a round).

The outline, floorplan, memories, flow settings, limits and respin are
release 1.2's. ``make signoff`` no longer writes ``runs/signoff.csv``: the
record was renewed on purpose on the repaired layout (``make
signoff-record`` at fcd6136, committed in 99829c5, and the goals figure in
4252989), and each whole run compares with it.

At commit 4252989 one ``make signoff``, on a fresh clone with ``build/``
linked to an empty folder, the lock beside the clone as CI has it, and no
file edited by hand, built both revisions from RTL to GDS and signed both
off with the release bars: ``SIGNOFF PASS ifd`` (30 checks) and ``SIGNOFF
PASS ifd_eco`` (31 checks), each with its record check comparing 21
figures with the committed ``runs/signoff.csv``. The command ran from
09:46 UTC on 2026-12-25, with a CI run on another clean clone beside its
first 12 minutes. It ended at 12:20 UTC (2 hours 35 minutes) with exit 0.

What ran
--------

In order, as the Makefile's ``signoff`` target calls them:

#. ``make gds equiv equiv-1.2 equiv-layout power-check``: synthesis
   (122,556 cells, 14,183 registers), the layout to GDS, both equivalence
   proofs and the proof against release 1.2's RTL with the repairs
   applied, EQUIVALENT; the supply sources, 382 VDD and 357 VSS points,
   equal to the layout's. The base's final DEF is byte for byte that of
   the working build from which the picture and the hand-off views were
   made.
#. ``make check stage-check route-check spares xcheck bench-acc-ctrl
   area-check``: starting utilization 61.6%, placed 67.9%; placement
   +0.182 ns, clock stage +0.091 ns, routed +0.043 ns and hold +0.059 ns
   in the layout's own reports; least memory lead 0.803 ns after the
   clock stage and 0.846 ns routed; paths from ``rpt_ready`` +0.277 ns
   routed; 3,619 spare cells in 329 clusters (2.36% of 153,125
   instances), every cell within 131.0 um of a cluster; ``XCHECK PASS``;
   ``BENCH PASS 6 windows``; routed standard-cell area 2,241,428 um2,
   1.0046 of release 1.1's (at most 1.05), with 30,584 repair buffers.
#. ``make scan-sim``: ``SCAN CHAINS PASS``, ``SCAN SHIFT PASS: 16 chains,
   1263 cycles``.
#. ``signoff run signoff/ifd.toml --release``: ``SIGNOFF PASS ifd``, 30
   checks with ``lock`` and ``record`` among them (DRC 1,948 s into the
   run, 590 main rules, no marker; LVS 276,117 instances, 154,148 nets and
   383 ports compared).
#. ``make eco eco-check eco-power-check``: the patches applied to a copy,
   its synthesis (122,587 cells), the ECO step on the base's final
   database; routed setup +0.043 ns and hold +0.060 ns in its own report,
   least memory lead 0.847 ns; 276,117 instances against the base's
   276,117, 0 changed; 54 nets rewired and 73 neighbours with new wires;
   supply sources equal to the base's.
#. ``signoff run signoff/ifd_eco.toml --release``: ``SIGNOFF PASS
   ifd_eco``, 31 checks with ``lock``, ``frozen`` (7 of 7 keys, 0 changes)
   and ``record`` among them.
#. ``make eco-xor eco-map eco-spares eco-bench eco-xcheck eco-scan-sim``:
   the XOR of the 17 base layers from Activ to Cont, 0 failed, equal shape
   counts; the spare map, 3 gates for the rotation skip and 20 for the
   overflow flag (8 of them BUF4), on 23 spare cells; the spare check,
   whose 36 inputs off their ties are exactly those of the used spares;
   the respin's bench, 12 passed, 0 failed; ``XCHECK PASS``; ``SCAN
   CHAINS PASS``.
#. The drc check alone, without ``--release``, on both GDS side by side
   (the kit's extra rules): ``PASS  drc  3 of 3 items passed`` in each revision, 862
   KLayout rules run and no marker, 3,630 s and 3,713 s.
#. ``make eco-equiv``: the patched RTL against its synthesis, and that synthesis
   against the respin's final netlist with the hint that pairs
   ``u_regs.status_overflow_q$_SDFF_PP0_`` with ``spare_114_flop_0``, both
   EQUIVALENT. ``make signoff`` ended with exit 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, base ``ifd``
     - release 1.3, base ``ifd``
     - release 1.3, respin ``ifd_eco``
   * - setup slack at 5.88 ns, slow corner (typical, fast)
     - +0.049 ns (+1.156, +1.511)
     - +0.068 ns (+1.023, +1.410)
     - +0.046 ns (+1.020, +1.408)
   * - hold slack, fast corner (slow)
     - +0.069 ns (+0.198)
     - +0.057 ns (+0.200)
     - +0.057 ns (+0.200)
   * - power, workload, typical corner (goal at most 92)
     - 88.1 mW
     - 82.8 mW
     - 82.8 mW
   * - clock power (goal at most 14.5)
     - 14.31 mW
     - 14.41 mW
     - 14.42 mW
   * - sequential, combinational, macros
     - 22.4, 16.0, 35.4 mW
     - 22.2, 16.1, 30.1 mW
     - 22.2, 16.1, 30.1 mW
   * - static IR drop, VDD and VSS
     - 0.157% and 0.121%
     - 0.127% (1.53 mV) and 0.094%
     - 0.127% and 0.094%
   * - port skew of ``clk``, clock slew
     - 0.114 ns, 115 ps
     - 0.122 ns, 88 ps
     - 0.126 ns, 88 ps
   * - line and branch coverage
     - 99.3% and 97.8%
     - 99.3% and 97.9%
     - 99.3% and 97.9% of the patched RTL
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - channel_cycles (bench)
     - 4,993
     - 6,225
     - 6,225
   * - cells after synthesis
     - 122,238
     - 122,556
     - 122,587 (the patched RTL)

Power fell by 5.3 mW at the workload although each decomposition takes a
quarter longer. The memories account for it (35.4 to 30.1 mW); the bench
workload is the same, and the cause in the memories' activity was not
looked into. Clock power rose by 0.1 mW and stays under its goal.

The timing views made from this layout (``make views``, integration
notes, section on the hand-off views) give a minimum period of 5.842 ns
at the slow corner, against release 1.2's 5.847 ns.

Earlier attempts
----------------

Two ``make signoff`` runs on fresh clones came before the release run:

- At 99829c5 the base's whole run failed one check, ``parasitics``, at
  all three corners: sign-off's extraction read the wire of one spare
  cluster's tie-low net (``spare_252_tielo_net_1``, nine pins) in two
  parts, the tie and the multiplexer's inputs apart from the NOR3 and
  XOR inputs. Its LVS passed (11 of 11), and the router had reported no
  violation. Every other check that ran passed (24 checks; mutants, IR
  and DRC had not ended when the run was stopped to mend it). The routed
  stage now routes the nets listed in ``reroute_nets`` again from their
  global routes (6b158bb); the net takes another path and extracts whole,
  and the stage's setup and hold stay at +0.043 and +0.059 ns.

  ::

     FAIL  parasitics   0 of 3 items passed, 481 s
             fail slow_1p08V_125C: 1 of 150561 loaded nets have no or partial parasitics (unrouted or open?): spare_252_tielo_net_1

- At 6b158bb the base's whole run passed 29 checks and failed ``record``
  on one figure, ``decomposition_work``, 6,225 against a recorded 4,993.
  That figure comes from the goals check, which the recording run had
  left out, so the record still held release 1.2's. ``make
  signoff-record`` now runs the goals check as well, and both revisions'
  rows were renewed by ``signoff run --only bench,goals --record``
  (4252989).

  ::

     FAIL  record       20 of 21 items passed, 0 s
             fail decomposition_work: 6225, recorded as 4993 (within 99.9)

Both failures show the record check doing what the repaired ``make
signoff`` asks of it: a figure that the change moved and that had not been
renewed on purpose was caught.
