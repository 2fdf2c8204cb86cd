Verification
============

The RTL is checked against the specification by a self-checking top-level
testbench, written from the specification and the interface by an author
other than the RTL's, and by the bit-exact reference model, which makes
the stimulus and the expected results. The sign-off command runs the
bench, coverage and mutants. The project's own checks cover what the
command does not: the reset behaviour in four states, the scan chains, the
floorplan, the spare cells and each layout stage's slack.

Testbench
---------

``tb/ifd_tb.sv`` instantiates ``ifd`` with its default parameters and picks
its run by ``+test=NAME``. Every run has a watchdog and ends with
``BENCH PASS`` only when every check passed. The case files in
``tests/cases/`` give register writes, vectors and expected reports,
diagnostic words and counters (``tests/cases/README.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - every report, the diagnostic window and the counters of a full
       window of 24 channels, word for word; figures ``vector_cycles``,
       ``channel_cycles`` and ``rotation_units``; the activity for power
   * - ``core_reset``
     - a core reset alone in mid-traffic with an access in flight; ports
       quiet in reset; configuration back to reset values; an access in
       the first cycle after the reset; traffic and reports after it
   * - ``reg_reset``
     - a register reset alone in mid-transfer and while ``reg_ack`` is 1;
       configuration kept, no repeated access, reports flowing
   * - ``reset_edges``
     - a core reset just after the core performed an access (one
       acknowledge, no repeat, none in reset); a short register reset
       while ``reg_ack`` is 1 and ``reg_req`` is held
   * - ``tag_errors``
     - range and sequence errors, counters and flags, exact reports
   * - ``backpressure``
     - a full report FIFO: stable ``rpt_valid`` and ``rpt_data``, the
       received reports in order, DROP_COUNT equal to the missing ones
   * - ``saturation``
     - a 4,096-vector window with saturated sums; saturated bits in the
       reports and the window; the lanes' overflow assertion
   * - ``zero_offdiag``
     - dead and uncorrelated beams, so rotations are skipped
   * - ``single_carrier``
     - strong carriers alone: no report at the reset values of THRESHOLD
       and FLOOR
   * - ``registers``
     - reset values, read-write and read-only bits, WINDOW clipping,
       clear-on-read, unmapped addresses, ``chn_ready`` throttling; then
       the rounding probe
   * - ``overrun``
     - two rounds, each followed by bursts of repeated tags that close four
       queued channels again: one overrun for each burst and none for the
       rounds' own closes (OVERRUN_COUNT, STATUS[3]), every report exact
       with its window sequence
   * - ``high_k``
     - K = 5 with six and seven carriers, and the report FIFO filled at a
       chosen entry without a drop
   * - ``overrun_race``
     - a channel's next window closing at every cycle from 20 before to 16
       after the last report of the decomposition ahead of its load: the
       overrun or both windows decomposed, and nothing else (see Overrun
       race)
   * - ``spread_carriers``
     - one channel of spread carriers with K = 6 and the reset values of
       THRESHOLD and FLOOR: no report, and the model's diagnostic window

Sign-off takes at most twelve runs, so one ``+test`` may name several,
separated by commas, and each starts from both resets. The design
descriptions pair ``overrun`` with ``overrun_race`` and ``single_carrier``
with ``spread_carriers``.

With ROT_UNITS = 1 the twelve runs take 20.4 s of simulation in sign-off
(``signoff run signoff/ifd.toml --only lock,design,bench``, commit
aeab8e3). The workload gives ``vector_cycles`` 9 and ``channel_cycles``
4,993 (4,999 measured at the ports from the spacing of two channels'
reports). Each check of the bench was seen to fail once on a deliberately
wrong expectation in a scratch copy.

With SWEEPS = 5 (commit 70e4f0b) sign-off's bench passes 16 of 16 items
(``signoff run signoff/ifd.toml --only bench``, 49 s), and the workload
gives ``channel_cycles`` 6,225 (6,231 at the ports) and ``vector_cycles``
9. The count changed the bench in two places only: CONFIG's expected sweep
count, and the probe's expected windows, which ``tb/make_probe.py --write``
made again with the same seeds. Before that the ``registers`` run failed on
the probe at 1, 2 and 4 units (``register 11 reads 1d100ad6, expected
1d100ad5`` at one unit). The respin's bench (``make eco-bench``, with the
bench patch rebased at commit 22576ad) passes 12 of 12 runs.

With ``overrun_race`` and ``spread_carriers`` added (commit e43eba7),
``signoff run signoff/ifd.toml --only lock,design,bench`` passes design
14 of 14 and bench 16 of 16 items in 314 s, the build included. The
workload gives ``channel_cycles`` 6,225 (6,231 at the ports),
``vector_cycles`` 9 and 371,481 cycles, and the ``registers`` run takes
51,311 cycles. The lock check was not applicable, because the checkout
had no lock beside it.

Rounding probe
--------------

The element update rounds each sum of three products at 2^20, so a
product that is wrong by a few units changes an element only near a
rounding boundary, which the cases reach too seldom to show. The
``registers`` run therefore ends with a probe. Each of two channels (5
and 14) gets one window of the shortest length, eight distinct vectors
repeated, drawn by a 32-bit linear congruential generator from the
channel's seed, with samples within +/-1,000. CONTROL is 0x0F (K = 7), so
nothing can be reported. After each decomposition the diagnostic window
must equal the model's nine words for the unit count that CONFIG gives.

``tb/make_probe.py`` draws the same vectors, runs the model, and keeps
for each channel the first seed whose window changes under one fault of
the element update, applied to a copy of the model's update:

- channel 5: bit 2 of the sum after row 3 of ``c x_im`` inverted;
- channel 14: the correction of a negative digit 2 lost in ``-u_r y_im``.

The seeds are searched at two units, where the partition is drawn. With
``--write`` the script writes the seeds and the windows for one to four
units into the table of ``tb/ifd_tb.sv`` between its PROBE TABLE
markers. It first checks its own digit products against the plain
products. In a first search with samples within +/-1,500, 3 of 300 seeds
showed the second fault at two units and 1 the first, and none of the
same 300 showed either at one unit, so the probe is aimed at the
partition's draw.

The probe was seen to fail on the partition's mutants 22 and 29 (the two
faults above), in a simulation of sign-off's mutated RTL of the partition
with this bench (``BENCH FAIL probe on channel 14, diagnostic rank 3:
register 14 reads 3f04ea5f, expected 3f04ea5e`` and ``probe on channel 5,
diagnostic rank 0: ... reads 1d100ada, expected 1d100adb``), and in the
draw itself, where the ``registers`` run catches both. When the probe was
added (commit 57c1b62, at 4 sweeps), it passed at one unit in sign-off's
bench (16 of 16 items, ``channel_cycles`` 4,993, ``vector_cycles`` 9), at
two units (``tools/bench/units.sh 2``, 11 of 11) and in the respin's bench
(``tools/bench/eco.sh``, 12 of 12). The ``registers`` run grew from 19,937
to 48,828 cycles at one unit and from 18,502 to 33,206 at two, and took
0.22 s of the simulator's time in sign-off's bench at one unit (all twelve
runs 29.4 s; 18.8 s at two units).

Overrun race
------------

Channels A0, A1 and B close one window each in one round, so B's load
begins two decompositions after its close. B then gets a second window
alone, and the run takes its last vector D cycles after A1's last report
at the port, with ``rpt_ready`` at 1. Before the loader's repair, B left
its queue five cycles after that report. THRESHOLD and FLOOR are 0 and K is 0, so
each decomposition reports all seven residual eigenvalues. Every D from
-20 to 16 gets its own pass, and passes follow each other without a reset.
A first pass with D = 64 measures when A1's last report arrives, and
each later pass checks that its D was met. Every pass must end in exactly
one of two ways:

- overrun: OVERRUN_COUNT is 1 and STATUS[3] is set, window 0 of B is
  never decomposed, and window 1 is decomposed once in its place;
- no overrun: window 0 and then window 1 are decomposed, and neither
  counter nor flag moves.

Each report, and each diagnostic window read while the pass runs, must
equal the model's for that window decomposed alone, with the pass's window
sequence. ``tb/make_overrun_race.py`` makes the case's files for 1, 2 and 4
units (``tests/cases/README.rst``). At one unit the run takes 1,446,226
cycles, 11.7 s in the simulator (``tools/bench/units.sh 1 build/units/units_1
tests/cases``) and 10.4 s in Verilator built as sign-off builds the bench,
on the repaired loader. A pass costs about 38,000 cycles, because the next
round overlaps B's decompositions. With a core reset before each pass, a
first version took 2,399,963 cycles for 44 passes, about 54,500 each.

Before the loader's repair, D from -12 to 7 fails at 1, 2 and 4 units, 20 of
the 37 values. At D = -12 the overrun is counted, but window 0's number and
exponent carry window 1's sums, and no report or diagnostic window ever
carries window 1. From -11 to -1 window 0 is decomposed from all of window
1's sums, and from 0 to 7 from a mix of both windows, and window 1 is then
decomposed again under its own number. With the loader that restarts on an
overrun, the run passes at 1, 2 and 4 units, with the overrun up to D = 7
and both windows decomposed from D = 8.

Case folders
------------

The bench reads its cases from ``tests/cases`` unless the define
``CASE_FOLDER`` names another folder, such as ``"tests/cases/units_2"``. The
derivative's design description sets it for its two-unit cases, and the
respin's copy of the sources sets it for its own cases. Every run that loads a
case still compares the case's unit count with CONFIG's and fails on a
mismatch. With ``ROT_UNITS`` = 2 and ``CASE_FOLDER`` pointing at the cases for
4 units, sign-off's bench failed 10 of 12 runs on "CONFIG gives 2 rotation
units, the case was made for 4". The two runs that pass there
(``registers`` and ``reset_edges``) load no case.

Without the define the bench is unchanged. We ran
``signoff run signoff/ifd.toml --only design,bench`` on the commit before the
define and on the commit that adds it, each into its own folder, and compared
the last BENCH line and every FIGURE line of each run:

.. list-table::
   :header-rows: 1

   * - run
     - verdict, before and after
     - ``FIGURE cycles``, before and after
   * - ``workload``
     - pass, pass
     - 341,913, 341,913
   * - ``core_reset``
     - pass, pass
     - 589,825, 589,825
   * - ``reg_reset``
     - pass, pass
     - 341,821, 341,821
   * - ``reset_edges``
     - pass, pass
     - 27,651, 27,651
   * - ``tag_errors``
     - pass, pass
     - 341,920, 341,920
   * - ``backpressure``
     - pass, pass
     - 341,644, 341,644
   * - ``saturation``
     - pass, pass
     - 1,005,437, 1,005,437
   * - ``zero_offdiag``
     - pass, pass
     - 341,862, 341,862
   * - ``single_carrier``
     - pass, pass
     - 341,865, 341,865
   * - ``registers``
     - pass, pass
     - 19,937, 19,937
   * - ``overrun``
     - pass, pass
     - 600,403, 600,403
   * - ``high_k``
     - pass, pass
     - 341,838, 341,838

The workload's other figures are also equal in both runs: ``vector_cycles``
9, ``channel_cycles`` 4,993, ``channel_cycles_ports`` 4,999 and
``rotation_units`` 1. Only the simulation time differs (27.5 s and 34.8 s,
on a shared machine).

Runs at two and four units
--------------------------

The one-unit product's sign-off runs the bench at one rotation unit, where
no turn holds two pairs, so the race between units that the design review's
R1 describes cannot occur there. The derivative's sign-off runs it at two
units (below). We also run the bench on the RTL with ROT_UNITS = 2 and 4,
against cases that the model makes for each count (``tests/cases/units_2``
and ``units_4``), with ``ROT_UNITS`` and ``CASE_FOLDER`` given as defines.
The command is

.. code-block:: sh

   tools/bench/units.sh 2
   tools/bench/units.sh 4

Each call first makes the cases again and fails where they differ from the
committed ones. It then runs every bench run except ``reset_edges``, which
sends no vectors and behaves the same at any count, and fails on a run that
does not end in ``BENCH PASS``, could not start, or shows another unit count
than asked. At e43eba7 that is 13 runs at each count, and all 26 pass in
101 s for both counts together on one core. The workload gives
``channel_cycles`` 3,145 and 1,605, as at commit 70e4f0b (SWEEPS = 5),
where the 22 runs of the list then passed (3,151 and 1,611 at the
ports). ``channel_cycles`` x ROT_UNITS is thus 6,290 and 6,420 against
6,225 at one unit. ``overrun_race`` takes 774,893 cycles at two units and
390,577 at four. The table below is from commit 6ec5ccc, at 4 sweeps,
where all 22 runs passed as well:

.. list-table::
   :header-rows: 1

   * - run
     - cycles, 2 units
     - cycles, 4 units
   * - ``workload``
     - 172,115
     - 87,249
   * - ``core_reset``
     - 309,385
     - 169,224
   * - ``reg_reset``
     - 172,028
     - 99,153
   * - ``tag_errors``
     - 172,155
     - 87,259
   * - ``backpressure``
     - 171,910
     - 87,048
   * - ``saturation``
     - 946,291
     - 916,722
   * - ``zero_offdiag``
     - 172,093
     - 87,302
   * - ``single_carrier``
     - 172,102
     - 87,249
   * - ``registers``
     - 18,502
     - 18,502
   * - ``overrun``
     - 301,606
     - 152,217
   * - ``high_k``
     - 172,071
     - 87,206

Every run takes 0.4 to 8.2 s, the build included. The workload reads
``rotation_units`` 2 and 4 from CONFIG and gives ``channel_cycles`` 2,529 and
1,297 (2,535 and 1,303 at the ports), with ``vector_cycles`` 9 at both
counts. ``channel_cycles`` x ROT_UNITS is thus 5,058 and 5,188, against 4,993
at one unit.

The runs were seen to fail in four ways:

- at 4 units against the cases for 2, 10 of 11 runs fail on CONFIG's count
  and on eigenvalues a few LSB off, and the comparison of the cases with the
  model fails too;
- with one expected report changed in a copy of the cases for 2 units, the
  five runs that check the workload's reports fail;
- with a scratch copy of the matrix store whose column pass reads the rows
  outside its own pair as they were before the turn's row pass, which is
  R1's race, 10 of 11 runs fail at 2 and at 4 units, while all twelve runs
  pass at one unit (``registers`` runs no decomposition);
- with the simulator missing, every run fails as not started.

ROT_UNITS = 3 is not simulated.

Sign-off at two rotation units
------------------------------

The derivative ``ifd_dual`` runs the same twelve ``+test`` entries
(fourteen runs) through its own design description, with ``ROT_UNITS`` = 2
and the cases of ``tests/cases/units_2``. Every run has a case there, so
none had to be dropped. Before ``overrun_race`` and ``spread_carriers``
were added, and at 4 sweeps,
``signoff run signoff/ifd_dual.toml --only design,bench,coverage,mutants``
(commit 81ec31c, with the bench of 00e81c7) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 45 s
   * - ``bench_rotation_units``
     - 2
   * - ``bench_vector_cycles``
     - 9
   * - ``bench_channel_cycles``
     - 2,529 (2,535 at the ports), so 5,058 with two units
   * - ``bench_cycles``
     - 172,134
   * - line coverage
     - 99.7% (1,170 of 1,174)
   * - branch coverage
     - 98.3% (394 of 401)
   * - mutants, all modules
     - 28 of 30 caught (2 survivors), 2 more set aside by rule and redrawn
   * - mutants, control logic
     - 20 of 20 caught

The design check failed in that run because the derivative's flow
configuration and SDC (``flow/dual/config.tcl``,
``constraints/ifd_dual_func.sdc``) were not yet in the tree. With those two
files added in a scratch copy, it passed 14 of 14.

At e43eba7, with ``overrun_race`` and ``spread_carriers`` in the twelve
entries, ``signoff run signoff/ifd_dual.toml --only design,bench`` passes
design 14 of 14 and bench 16 of 16 items in 308 s, the build included,
with ``bench_channel_cycles`` 3,145 (3,151 at the ports) and
``bench_cycles`` 186,920. Coverage and mutants were not run again at 5
sweeps.

With the rounding probe in the ``registers`` run, the same command on the
RTL of b727782 gave the same figures: design 14 of 14, bench 12 of 12 runs
(69 s on 4 cores), lines 99.7% and branches 98.3% as above, mutants 28 of
30 with the same two survivors and 2 set aside, 20 of 20 in control logic
(488 s).

CI runs the same checks with the lock check added (``make signoff-ci``,
which runs the one-unit product's checks first). In a scratch copy of
commit 81ec31c with the derivative's two flow files, the derivative's step
took about 6 minutes 50 seconds of the target's 11 minutes 36 seconds
(bench 42 s, coverage 53 s, mutants 281 s), with all four checks passing.
The lock check was not applicable there, because the copy had no lock
beside it.

The lines not reached are the two saturating arms of the rotation unit's
rounding (``round_saturate``), which are not reached at one unit either. We
have not shown that no input reaches them, so they carry no exclusion.

On the RTL with the partition's pin registers (0ae7535) the same command
gave design 14 of 14, bench 12 of 12 runs (87 s), lines 99.7% (1,254 of
1,258), branches 98.4% (433 of 440), mutants 28 of 30 caught with 2 set
aside and 20 of 20 in control logic (534 s). Its survivors are 14, the
same store gate as below, and 24: bit 1 of ``offset_d`` set in
``offset_d <= COLUMN_LAST``, the upper bound of the column pass's read
selects and issues. The offsets run from 0 to 43 (``LAST_OFFSET``), and
setting bit 1 of any offset from 36 to 43 leaves it at most 43, so the
bound decides the same in every state that can be reached. ``make
module-mutant-proofs`` proves it on ``ifd_jacobi_ctrl`` with two units:
EQUIVALENT in about 1 s, and a control that ends the column pass one
offset early fails as NOT-EQUIVALENT. Mutant 18 below belongs to the RTL
before the pin registers; its term now lies in the one-unit product's
decode alone.

On the RTL with the store's bit groups (1512e31, five sweeps),
``signoff run signoff/ifd_dual.toml --only design,bench,coverage,mutants``
gave design 14 of 14, bench 16 of 16 items (``bench_channel_cycles``
3,145), lines 99.7% (1,280 of 1,284), branches 98.5% (448 of 455), mutants
28 of 30 caught with 2 set aside and 20 of 20 in control logic (659 s). Its
survivors are of the same two kinds as above. Survivor 27 is mutant 24's
change, and ``make module-mutant-proofs MODULE_MUTANTS="dual_24
dual_control"`` on this RTL proves it EQUIVALENT and fails the control as
NOT-EQUIVALENT. Survivor 14 inverts the test enable of a group gate (group
1 of row 0 of A), the same argument as mutant 14 below, with no decided
proof. The one-unit draw on the same RTL is the release 1.3 figure: lines
99.3%, branches 97.9%, 30 of 30 and 20 of 20.

Two mutants of the draw before the pin registers survived. Neither can be
caught by a run, so neither got a new test:

- Mutant 18 inverts bit 1 of ``V_LAST_WRITE`` (12 becomes 14) in the
  clock enable of unit 1. That term of the enable matters only when the
  unit has a V pass but no pair of its own, and at two units every turn
  holds two pairs, so this happens only in the tail turn. The array leaves
  RUN at offset 12 of the tail turn, so offsets 13 and 14 never come with
  that term, and the enable is the same as the RTL's in every state that
  can be reached. ``make module-mutant-proofs`` proves it on
  ``ifd_jacobi_ctrl`` with two units, whose inputs are free there:
  EQUIVALENT after 5 s (``tools/README.rst``, Mutant proofs). A control
  patch that ends the same enable at offset 11 fails as NOT-EQUIVALENT.
- Mutant 14 inverts the test enable of the A clock gate of row 5 of the
  matrix store, so that row's clock runs while scan is off. Every element
  flop of the row loads only on a row or column hit, and each hit comes
  with a write of a unit port that also opens the gate, as long as no two
  ports of one pass write the same bus. The control never issues two
  pairs that share an index, so that holds in every state that can be
  reached. With the store's inputs free it does not (two ports on one
  column bus whose targets OR to 5), so the proof needs the units'
  write tags and the control around the store. On ``ifd_jacobi`` with two
  units the checker found no relation between the registers within its
  900 s (INCONCLUSIVE at 696 s), so 14 stays a survivor, within the bars.
  The sign-off command proved the same change equivalent at one unit,
  where it is mutant 14 of the one-unit draw too.

The partition's own draw
------------------------

The rotation unit partition is tested where it stands, by the same bench
at two units (``signoff/ifd_rotation_unit.toml``, both copies of the unit
exercised). Sign-off draws the partition's mutants from
``ifd_rotation_unit`` alone, so they are other mutants than the
derivative's. The first draw (882a4e3) caught 25 of 30, below the bar of
26, and 18 of 20 in control logic. With the rounding probe (below),
``signoff run signoff/ifd_rotation_unit.toml --only
design,bench,coverage,mutants`` on the RTL of b727782 gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15 items, 98 s on 4 cores
   * - coverage
     - 3 of 3 items
   * - mutants, all modules
     - 27 of 30 caught (bar 26), so the check passes
   * - mutants, control logic
     - 18 of 20 caught (bar 14)

The partition's inputs are now registered at its pins (the RTL of
0ae7535), which changes its control logic and with it the draw. The same
command on that RTL with the probe (``build/so_unit_mut2``) gave bench 15
of 15 items (103 s), coverage 3 of 3, mutants 27 of 30 caught (bar 26)
and 20 of 20 in control logic (213 s). Its survivors are 1 (the unit's
clock gate test enable stuck at 1), 2 (``start_y[1]`` stuck at 0) and 15
(the change that was 13 before). Its mutant 24 is the old 22, and the
probe catches it (``probe on channel 14, diagnostic rank 3: register 14
reads 3f04ea5f, expected 3f04ea5e``). The old 29, 101 and 105 are not
drawn from this RTL. Mutant 2 is proved again on this RTL (EQUIVALENT
after about 45 s, with the reference built with the pin registers); 1 and
15 stand on the arguments below, which the pin registers do not change,
since the unit's clock enable and offset are now taken from its pin
registers one cycle later for every register alike.

The seven survivors of the first draw, and what answers each:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 22
     - the correction of a negative digit 2 of ``-u_r`` lost in the
       product ``-u_r y_im``, so the product is 16 low
     - caught by the rounding probe (``registers``)
   * - 29
     - bit 2 of the sum after row 3 of ``c x_im`` inverted, so the product
       is 4 off
     - caught by the rounding probe (``registers``)
   * - 2
     - bit 1 of the phase vectoring's ``start_y`` stuck at 0
     - proved equivalent on the partition: every arm of ``start_y`` is a
       24-bit value shifted left by 2, or its negation, so bit 1 is always 0
   * - 13
     - the "two" term of the top digit of ``c`` also set for the bits 101
     - equivalent by argument, no decided proof
   * - 101
     - ``at_gain`` inverted
     - equivalent by argument, no decided proof
   * - 105
     - the upper bound of ``angle_generator_running`` stuck true
     - equivalent by argument, no decided proof
   * - 1
     - the unit's clock gate test enable stuck at 1
     - equivalent by argument, no decided proof

Mutants 22 and 29 move one product by a few units below the rounding
point. The element changes only when the exact sum lies within 16 (or 4)
of a rounding boundary of 2^20, which about one element update in
100,000 meets, and the change must then reach an eigenvalue of a window
that the bench compares. The cases meet both too seldom. The probe gives
each its own channel with vectors whose decomposition is known to cross
such a boundary (see the rounding probe below).

Mutant 2 is proved with ``make unit-mutant-proofs`` (``tools/README.rst``,
Mutant proofs): EQUIVALENT on the partition after 33 s, with ``make
unit-equiv`` EQUIVALENT as the other half. The same target fails as
NOT-EQUIVALENT on a control patch that lets a skipped rotation write.

The other four change nothing that the partition's context can show, but
each is visible at the partition's own ports when its inputs are free, so
a proof on the partition cannot decide them:

- Mutant 13 needs the rounded ``c`` to be negative (its top bits 101).
  ``c`` is the cosine of the rotation angle, which the angle vectoring
  keeps within 45 degrees (plus the last micro-rotation) of zero for any
  matrix, so ``c`` is at least 0.7 x 2^20.
- Mutant 101 loads ``gain_q`` in every offset but 3. ``difference_q``
  changes only at offset 2, so from offset 5 on both versions hold the
  product of the same difference, and ``gain_q`` is read only at offset
  11. The unit's clock runs through every offset of a turn that holds a
  pair for it.
- Mutant 105 lets the coefficient generators run on after offset 24. The
  coefficients are taken from them at offset 25, and offset 12 of the next
  turn that holds a pair loads them again before their next use.
- Mutant 1 keeps the unit's clock running. Every register that would then
  change is either loaded again before it is read, or is the write
  pipeline, which holds zeros once the last write of a rotation has left
  (offset 12), or is unit 0's operand, which the excess test reads only in
  the cycle after ``vread_enable``.

A proof of 13, 101 and 105 needs the Jacobi control around the units
(offsets in order, the clock enables of a turn), and one of mutant 1 also
needs the excess test. On ``ifd_jacobi`` with two units and the store
left empty, the checker found no relation between the registers for 105
within its 900 s (``INCONCLUSIVE (exit 2)`` at 742 s), so 105 stays a
survivor.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - line coverage
     - 99.3% (1,166 of 1,174)
     - the release 1.2 run (``make signoff`` at 58528fd), base; the
       respin's patched RTL 99.3% (1,170 of 1,178)
   * - branch coverage
     - 97.8% (392 of 401)
     - same; the respin's 97.8% (394 of 403)
   * - mutants, all modules
     - 29 of 30 caught, 1 more proved equivalent, 2 set aside
     - same, in both revisions
   * - mutants, control logic
     - 20 of 20 caught
     - same, in both revisions

The bench with the rounding probe gives the same figures on the RTL of
b727782 (``signoff run signoff/ifd.toml --only
design,bench,coverage,mutants``): bench 16 of 16 items with
``channel_cycles`` 4,993 and ``vector_cycles`` 9, lines 99.3% and branches
97.8% as above, mutants 29 of 30 caught with 1 proved equivalent (mutant
14, the store's row 5 gate, which the command proved at one unit) and 2
set aside, and 20 of 20 in control logic (447 s). On the RTL with the
partition's pin registers (0ae7535) the one-unit draw is the same: bench
16 of 16 items with ``channel_cycles`` 4,993, lines 99.3% (1,175 of
1,183), branches 97.8% (404 of 413), mutants 29 of 30 with 1 proved and 2
set aside, the survivor again 32, and 20 of 20 in control logic (437 s).

On the release 1.2 RTL the draw leaves one survivor, mutant 32: the reset
value of ``row_x_q``, the Jacobi control's one-hot row select of unit 0's
x read, with bit 0 set. It is equivalent, and cannot be caught. The row
select is always loaded together with its column select, which resets to
0, and a read with no column selected gives 0 whatever row is selected.
The checker did not decide it on the whole block (``make mutant-proofs``,
undecided after 1,639 s on 4 threads), but it does on ``ifd_jacobi`` with
one unit and the unit left empty, so that the unit's outputs are free
(``make module-mutant-proofs MODULE_MUTANTS=32``): EQUIVALENT after about
4.5 minutes on 4 threads (``tools/README.rst``, Mutant proofs). The store's
read data, the only path from the select, goes to the unit's pins, which
the proof compares. The same target fails as NOT-EQUIVALENT in 29 s when
the column select resets to 1 as well. Those two runs were on the RTL
before the partition's pin registers (b727782). On the RTL with them
(0ae7535) the same proof ended INCONCLUSIVE at 573 s of a 900 s budget,
and again after about 15 minutes of a 2,100 s budget (the control again
NOT-EQUIVALENT), so on the current RTL mutant 32 has
its argument and a proof on the RTL before, not a decided proof of its
own. It stays listed as a survivor of the draw, and no bench was added
for it.

Release 1.1's survivors 27 and 109 are not drawn from the current RTL, but
their changes can be written into it (``tools/mutants/27.patch`` and
``109.patch``). Their outcome, checked on the RTL before the pin
registers (b727782) and not repeated on the current RTL:

- Mutant 27 (bit 2 of ``turn_offset`` set in ``turn_offset <= 24`` of the
  angle generators) is no longer equivalent. The coefficients are now
  taken at offset 25, from the generators' registers after the update of
  offset 24, which the change drops. The checker finds a difference on
  ``ifd_jacobi`` with one unit and the store empty (NOT-EQUIVALENT at the
  unit's ``write_x`` in frame 70), and the ``workload`` run fails on it at
  one unit in the simulator (``report 0: expected 000000005ad64520 ...
  eigenvalue 11627 ..., got 000000005ad04520 ... eigenvalue 11624``). The
  current draw does not hold it, but the bench would catch it, so it is no
  longer listed.
- Mutant 109 (the load of ``result_sequence`` inverted) is equivalent by
  the argument below, and the ``overrun`` run, which advances the
  sequence, passes on it. The checker did not decide it on the whole
  block with the rotation unit left empty (INCONCLUSIVE at 724 s of a 900
  s budget), so it stays listed with its argument.

The paragraphs below are the history of release 1.0 and 1.1's draws.

The first mutant run left five survivors. Three were answered by the runs
``overrun`` and ``high_k``: the load queue's waiting flags (overruns had
never happened) and the third bit of K (no run used K of 4 or more). The
report FIFO's entry enable, stuck on, turned out not to be equivalent: at
a full FIFO the entry at the write pointer holds the oldest report, which
an enable stuck on would overwrite, and ``high_k`` now fills the FIFO at
that entry.

The one survivor left was the rotation unit's angle generator comparison
``turn_offset <= 24`` with bit 2 of the offset stuck at 1 there. The
sign-off command's proof did not settle it within its time, so it counts
as a survivor. The clock gates added for power brought a new draw
(5f76a82), in which it came back and three more survived: two widened the
rotation unit's vectoring gate, and one inverted the Jacobi array's load
of ``result_sequence``. The rotation unit's three sub-gates were then
removed for area (0e11050). The draw on that RTL left two survivors,
and so did the mutant check alone on 9fa8729 (``--only mutants``, 29 of
30 and 19 of 20 caught, 568 s). We argue that both are equivalent:

- Mutant 27, the comparison above. Of the offsets 13 to 24, only 24 goes
  above 24 with bit 2 set, so the generators skip their update at the end
  of offset 24 and nothing else changes. At offset 24 the coefficients
  load from the generators' next values, so that update is never read.
  The generator registers are read again only from offset 13 of a later
  turn, and offset 12 of that turn loads them first. Every run starts at
  offset 0 and counts up without a stop, and with one rotation unit every
  turn but the last holds a pair, so the unit's clock runs at offset 12.
  The last turn ends at offset 12, the offset stays there while the excess
  test reads V, and a core reset sets it to 0.
- Mutant 109, the load condition of ``result_sequence`` inverted. The
  register then copies ``load_sequence`` in every cycle but the last load
  beat. The loader changes ``load_sequence`` only at a pop, and a pop
  comes at least three cycles after the excess test's last read of
  ``result_sequence`` (``test_done``, the return to idle and
  ``load_start`` lie between). The last beat comes after the pop, so from
  then until the next pop both versions hold the value of the pop, and
  every read falls in that time.

We tried to prove both with the equivalence checker (``make -k
mutant-proofs``). The target applies each mutant as a patch from
``tools/mutants`` to a copy of the RTL and compares it with the
synthesized netlist of the unchanged RTL, which ``make equiv`` proves
equal to the RTL, with scan held off as in the mutant check. On 9fa8729
neither proof was decided. Each run stopped after about 28 minutes on 4
threads, when its search had used up its share of the 2,400 s budget
without finding a relation between the registers, and ended without an
answer, which fails the target (56 minutes for both). Both mutants
therefore remain survivors, within the bars. The same target with a patch
that lets ``chn_ready`` rise with two buffers full (``MUTANTS=control``)
fails as not equivalent in 5.5 minutes. If the argument above holds, no
test can kill either mutant, so we added no bench for them.

No assertion of these invariants is in the bench. An assertion module
bound to ``ifd_jacobi`` from the bench's own file fails sign-off's design
check ("1 places where the bench reaches inside the design", the
``bind`` line), so such a module can only go in as an extra bench, which
the bench check does not run. A hold check on ``result_sequence`` tried
in the ``workload`` and ``saturation`` runs passed on the RTL and on a
hand-made mutant 109, because the sequence does not change after reset in
either run.

The ``overrun`` run does advance it. It closes the burst channels' windows
twice in a round, so its reports carry window sequences 1 and 2 (27 of its
44 expected reports at one unit, 26 of 44 at two), compared word for word,
and its last DIAG_HEAD is compared with its sequence. We checked this in
scratch copies of ``ifd_jacobi.sv`` (b727782) with the simulator at one
unit: with ``result_sequence`` never loaded, ``overrun`` failed on 27
reports with window 0 in place of 1 or 2 (the first ``report 5: expected
000004012f683f25 (... window 1), got 000000012f683f25 (... window 0)``)
and then on DIAG_HEAD (00001102, expected 00021002); with mutant 109's
inverted load it passed, as the argument above says it must, since every
read of the sequence falls between a last load beat and the next pop. No
run kills 109 on the current RTL either, and it stays listed.

Branch coverage is below release 1.0's (98.1%, 363 of 370) because a
register group behind a gate keeps its own load condition, and the branch
where that condition is false is reached only when the gate is open for
another reason.

Unit bench of the accumulator control
-------------------------------------

The top-level runs cannot tell whether a window's saturated bit comes from
the flags kept for the channel between its vectors, because every window
that they saturate saturates again at its last vector. A saturation gate
opened one stage early, which never writes those flags, passed them.
``tb/ifd_acc_ctrl_tb.sv`` therefore drives the accumulator control alone,
with two channels over three windows of four vectors, and raises one
lane's overflow at the first, the last or no vector of a window. Each
close must carry the expected saturated bit. ``make bench-acc-ctrl`` runs
it (``tools/bench/acc_ctrl.sh``). It fails with the gate opened one stage
early, with the flags read for channel 0 only and with the simulator
missing.

Known weak spots of the bench:

- the load queue's waiting flags are set by a test for 8 of the 24
  channels, an overrun while the loader reads a channel is made on
  channel 2 only (``overrun_race``), and the full FIFO is tested at
  entries 0 and 10 only;
- counter saturation at 0xFFFF, a STATUS flag set in the cycle of its
  clearing read, and a count in the cycle of a clearing write are
  checked in a unit bench of the register block, not at the top;
- a repeat of an access after a core reset that clears the core's
  acknowledge level before the register side has sampled it cannot be
  told from the ports, because the reset clears every register the
  access could change.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - four-state run from unknown flops: no control output unknown after
       reset, ports quiet in reset
     - ``make xcheck``
     - pass; fails when the report FIFO's valid flag loses its reset
   * - scan shift through every chain on the stitched netlist
     - ``make scan-sim``
     - pass, 16 chains; fails on a cut or skipped chain
   * - floorplan, keep-out, pins, macro orientation, regions, chains
     - ``make check``
     - 104 items pass; fails on a flipped macro and a cell in the
       keep-out
   * - a stage's slack against ``signoff/pending``
     - ``make stage-check``
     - the placed -0.059 ns is listed; fails on an unlisted miss
   * - model against double precision, and the model's own tests
     - ``make model-check``
     - pass at SWEEPS = 5 (worst 0.317 of the tolerance, and the model's
       16 tests, at e43eba7); fails at SWEEPS = 4 on two spread-carrier
       covariances
   * - equivalence of the synthesized netlist and the RTL
     - ``make equiv``
     - equivalent, about 2 minutes
   * - equivalence of the surviving mutant and the RTL
     - ``make mutant-proofs``
     - no answer for mutant 32 of the release 1.2 RTL, nor for 27 and 109
       of release 1.1's, which fails; fails as not equivalent on a
       changed ``chn_ready``
   * - equivalence of a partition survivor and the partition's RTL
     - ``make unit-mutant-proofs``
     - equivalent for the partition's mutant 2; fails as not equivalent
       when a skipped rotation writes
   * - equivalence of a mutant and the RTL on the module that holds it
     - ``make module-mutant-proofs``
     - equivalent for the derivative's 24 (Jacobi control). On the RTL
       before the pin registers: equivalent for that draw's 18 and for 32
       (Jacobi array, one unit, the unit empty); no answer within 900 s
       for the partition's 105 (Jacobi array, two units, the store
       empty), the derivative's 14 (Jacobi array, two units) and release
       1.1's 109 (the block, the unit empty); not equivalent for release
       1.1's 27. On the current RTL 32 had no answer within 900 s. Fails
       as not equivalent on every control

The sign-off command's gate simulation ran every bench run on the
synthesized and the final netlists, from three random starts and from all
ones, and all passed in the second whole run (``runs/signoff_second.rst``),
as did its proofs of the final netlist against the synthesized one and
against the RTL.

The block is one flat level, so no timing across a hierarchy is needed.
