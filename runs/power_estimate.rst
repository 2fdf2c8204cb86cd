Power estimate
==============

Sign-off measures power on the final netlist, with activity from a gate-level run of the workload, and takes
about 30 minutes. ``make power-estimate`` reads the same workload onto an earlier stage's layout in seconds,
so that a change to the clock gates, the tree or repair can be judged at placement or at the clock stage.

The simulator runs the bench's workload test on the RTL and writes the block's activity as SAIF
(``tools/README.rst``, section Workload activity). ``flow/power_estimate.tcl`` then reads a stage's database
at the typical corner (``typ_1p20V_25C``, the memories' typical views) and:

- gives each flop output, memory read port, clock gate enable and port the toggle rate and high share of
  its RTL signal, found by the flat net name that synthesis keeps (13,939 of 13,940 register outputs and all
  512 memory outputs);
- evaluates the logic between them cycle by cycle in topological order, each cell's output changing when its
  Liberty function differs between two successive input vectors drawn independently;
- leaves the clock network to the tool, which carries the clock through the gating cells;
- extracts a routed stage and estimates an earlier one from placement, with propagated clocks once a tree is
  built;
- reports total, sequential, combinational, clock and memory power, power by cell class and by top-level
  unit, and each cell in ``power_STAGE.tsv``.

A cell without a unit in its name (synthesis and repair cells) takes the unit of most of its neighbours.

Calibration on release 1.0
--------------------------

We rebuilt release 1.0 in this checkout (the final DEF is byte for byte the one that release 1.0 signed
off) and ran the estimate at three stages. Sign-off's figures come from a fresh ``signoff run --only power``
of that layout, split into the same classes with its ``power/instances.tsv`` (every one of its 283,285
instances was found in the estimate's list).

.. list-table:: Power in mW, estimate at each stage against sign-off
   :header-rows: 1

   * - class
     - cells (final)
     - placed
     - clock tree
     - final
     - sign-off
     - final against sign-off
   * - flops, gated
     - 11,484
     - 10.09
     - 10.20
     - 10.19
     - 13.12
     - -2.93
   * - flops, ungated
     - 2,456
     - 10.40
     - 10.23
     - 10.29
     - 16.22
     - -5.93
   * - spare cells
     - 4,965
     - 1.17
     - 1.15
     - 1.15
     - 2.27
     - -1.12
   * - clock gates
     - 46
     - 0.95
     - 0.13
     - 0.13
     - 0.13
     - 0.00
   * - clock tree (2,928 buffers, 12 memory taps)
     - 2,940
     - 0
     - 16.67
     - 16.62
     - 16.39
     - +0.23
   * - memories
     - 12
     - 34.41
     - 34.42
     - 34.41
     - 34.40
     - +0.01
   * - repair buffers
     - 32,551
     - 8.25
     - 8.83
     - 9.30
     - 8.04
     - +1.26
   * - other logic
     - 104,629
     - 19.88
     - 19.86
     - 20.20
     - 9.54
     - +10.66
   * - total
     - 
     - 85.16
     - 101.49
     - 102.30
     - 100.12
     - +2.18

By the tool's own groups the final stage reads clock 16.75, sequential 21.63, combinational 29.51 and memory
34.41 mW, against sign-off's 16.52, 31.61, 17.58 and 34.40 mW.

- The clock tree, the clock gates and the memories agree within 1.5%. Clock power moves from the gates'
  nets to the tree at the clock stage and hardly changes after it, so the clock stage is the place to judge
  a tree or gating change.
- The flops read 9.0 mW low, spare flops included, and the gap is the layout tool's reading of the flop's
  clock pin (``tools/README.rst``, section Power estimate), not the activity: the estimate and sign-off give
  the flops' pins the same rates. The same script run by OpenROAD on the final DEF gave 14.10, 16.35 and
  2.27 mW for the three flop classes, against sign-off's 13.12, 16.22 and 2.27, and 112.90 mW in total, since
  the logic's excess then stands alone (3 min 14 s and 3 GB there). A flop taken off the free clock
  therefore saves about twice at sign-off what this estimate shows.
- Other logic reads 2.1 times sign-off's. Net by net, the estimate's toggle rates against those of sign-off's
  run have a median ratio of 1.19 but a spread from 0.14 to 6.6 (tenth to ninetieth percentile), and their
  sum is 2.03 times sign-off's. Inputs drawn independently miss the correlation of datapath bits, sign
  extension above all, and most of the excess is in the Jacobi array's logic (11.5 mW against 4.0 mW).
- Repair buffers read 16% high.

The errors of the flops and of the logic nearly cancel in the total, which is why it lands within 2.2%. They
do not cancel in a change that touches only one of them.

Placement has no clock tree, so its total leaves out about 16.5 mW. Placement and the clock stage agree on
the flops, the memories, repair and the other logic within 0.6 mW. Repair grows from 29,570 buffers at placement to 32,551 at the end, and
their power from 8.25 to 9.30 mW.

Failing inputs
--------------

Each of these stopped the estimate with an error and exit 1, before any figure was printed:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - no activity file
     - ``no activity file build/power/bad/none.saif``
   * - SAIF of another design (scope ``tb/u_dut``)
     - ``the activity in build/power/bad/other.saif matches no pin of 4_4_placed``
   * - the workload's SAIF with ``_q[`` renamed ``_r[``
     - ``only 8.1% of the register outputs of 4_4_placed match the activity ..., fewer than 95%``
   * - the workload's SAIF cut after 20,000 lines
     - ``build/power/bad/short.saif ends inside SAIFILE/ifd_power_tb/bench/dut/u_jacobi/u_store/NET``

``make power-estimate`` with the second file also failed (make exit 2). The activity bench refused
``+test=registers`` with ``$fatal``.

Run times
---------

The workload run takes 7 s. The estimate takes 6 s at placement and at the clock stage and 13 s at the final
stage, where extraction takes 6 s, at 4 threads. Sign-off's power check took 376 s of its run.

Not checked
-----------

- Glitches, which sign-off leaves out too, and every corner but the typical one.
- A design other than release 1.0's; the rules that find the RTL's names in the netlist (one-bit vectors,
  arrays of one element, the memory and clock gate wrappers' ports) were written for this netlist.
