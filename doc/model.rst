Reference model
===============

The reference model in ``model/`` is a bit-exact Python model of the
kenai-ifd datapath, written from :doc:`specification`. Every step of the
fixed-point path works on Python integers, with the widths, shifts and
rounding that the specification gives, so the testbench can compare
reports, diagnostic words and counters with it word for word. Double
precision appears only in the reference that the model is checked
against. The model also sets the figures that the specification leaves to
it: the sweep count, the reset value of FLOOR and the turn count behind
``channel_cycles``.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - run time
   * - ``python3 model/make_cases.py 4``
     - the test cases in ``tests/cases/`` for the given number of rotation
       units, and a check of the properties each case was made to have
     - 15 s
   * - ``python3 model/convergence.py``
     - the convergence tables, the smallest passing sweep count, the
       rank-one residue and the cycle table below; exits with 1 when a
       case fails at SWEEPS or FLOOR_DEFAULT no longer covers the residue
     - 110 s
   * - ``python3 model/convergence.py --variants``
     - the comparison of generator rounding, angle steps and coefficient
       widths
     - 90 s
   * - ``python3 -m pytest model/test_model.py``
     - checks of the model itself
     - 1 s

Structure
---------

The block model (``Block`` in ``model/ifd_model.py``) takes register
writes and vectors in the order the block receives them, and decomposes
each window as it closes. Each step of the specification is one function.

.. list-table::
   :header-rows: 1

   * - step
     - function
   * - tag checks, window counts, enable
     - ``Block.vector``, ``Block.accumulate``
   * - products and sat32 sums, saturated bit
     - ``product``, ``accumulate``
   * - block-floating exponent, loader scaling
     - ``block_exponent``, ``scale``, ``load_matrix``
   * - pair order and turns
     - ``step_pairs``, ``pair_list``, ``turn_schedule``
   * - phase and angle vectoring, XK
     - ``phase_vectoring``, ``angle_vectoring``
   * - coefficient generators and rnd_4
     - ``phase_generator``, ``angle_generator``, ``rotation_parameters``
   * - element update, row and column passes, rotation skip
     - ``rotate_elements``, ``row_pass``, ``column_pass``, ``run_turn``
   * - sort, floor, excess test, beams
     - ``sort_ranks``, ``excess_test``, ``beam_of``
   * - report and diagnostic words
     - ``report_word``, ``diag_head_word``, ``diag_rank_word``

Every register of the rotation unit is checked against its stated width,
and an overflow stops the run rather than wrapping. No test covariance
overflowed. The largest magnitudes seen are below, and the spread-carrier
covariances raise none of them.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - largest magnitude seen
   * - phase vectoring x, y
     - 28
     - 2^23.6
   * - ``rot_mag_q``
     - 26
     - 2^21.6
   * - X (diagonal difference)
     - 25
     - 2^22.1
   * - XK
     - 32
     - 2^24.8
   * - angle vectoring x, y
     - 32
     - 2^26.3
   * - generators
     - 26
     - 2^24.0
   * - coefficients
     - 22
     - 2^20 (1.0)
   * - loaded entries
     - 24
     - 2^19

Convergence
-----------

The test set has 791 covariances, each built from 12-bit samples and
accumulated with sat32 exactly as the lanes do, with windows of 256 to
4,096 vectors:

- 40 random full-rank matrices;
- 40 rank-one and 40 rank-two carrier sets with noise, 10 to 60 dB above
  it;
- 20 white noise floors of 4,096 vectors, half with a weak carrier, whose
  eigenvalues lie close together;
- 20 carrier sets of equal power in two or three beams;
- 20 strong carriers of nearly equal gain on every beam, just below the
  clip of a 4,096-vector window;
- 30 saturated 4,096-vector windows (strong carriers, and full-scale
  corner samples);
- 20 matrices with one to five dead beams (zero rows and columns);
- 400 noise-free rank-one matrices (one integer vector repeated);
- 161 windows of 1,024 vectors with 4 to 8 sources, each 6 dB below the
  last, whose steering vectors spread over all beams, the first of them
  being the ``spread_carriers`` case.

The spread sources come from an integer generator (``spread_sources`` in
``model/signals.py``, a 64-bit xorshift), so every machine makes the same
vectors. Source k has amplitude max(1, 250 >> k), a steering vector drawn
uniformly within +/-amplitude in I and Q on each beam, and a random QPSK
symbol on each vector, and every sample gets -1, 0 or +1 of noise. They
were added because such a covariance was left unconverged at 4 sweeps,
while the other kinds hold at most three carriers, and all but the strong
flat ones have steering vectors that favour one beam.

Each fixed-point result is compared with ``numpy.linalg.eigh`` of the
loaded matrix A, sorted, against the specification's tolerance
(2^-15 max|lambda_ref| + 32). Beams are compared for every eigenvalue
whose gap to the others is at least 2^-6 of the largest and whose
eigenvector has a clear largest component. For the spread carriers the
excess test is also applied to both sets of eigenvalues, with K equal to
the number of sources (at most 7) and the reset THRESHOLD and FLOOR, and
the decisions are compared.

.. list-table:: Fixed point, four rotation units
   :header-rows: 1

   * - SWEEPS
     - cases within tolerance
     - worst error (LSB)
     - worst error / tolerance
     - beams agreeing
     - decisions differing
   * - 3
     - 703 / 791
     - 6,483
     - 97.6
     - 1,404 / 1,405
     - 30 / 161
   * - 4
     - 789 / 791
     - 215.5
     - 2.91
     - 1,405 / 1,405
     - 1 / 161
   * - 5
     - 791 / 791
     - 38.1
     - 0.292
     - 1,405 / 1,405
     - 0 / 161
   * - 6
     - 791 / 791
     - 54.1
     - 0.371
     - 1,405 / 1,405
     - 0 / 161
   * - 7
     - 791 / 791
     - 62.1
     - 0.454
     - 1,405 / 1,405
     - 0 / 161

.. list-table:: Worst error / tolerance by kind, worst over 1 to 4 units
   :header-rows: 1

   * - kind
     - cases
     - 4 sweeps
     - 5 sweeps
   * - full rank
     - 40
     - 0.178
     - 0.197
   * - rank one
     - 40
     - 0.183
     - 0.182
   * - rank two
     - 40
     - 0.193
     - 0.237
   * - near degenerate
     - 20
     - 0.186
     - 0.196
   * - saturated
     - 20
     - 0.207
     - 0.252
   * - equal carriers
     - 20
     - 0.204
     - 0.263
   * - strong flat
     - 20
     - 0.236
     - 0.317
   * - full scale
     - 10
     - 0.203
     - 0.191
   * - zero rows
     - 20
     - 0.158
     - 0.158
   * - rank one exact
     - 400
     - 0.212
     - 0.235
   * - spread carriers
     - 161
     - 2.98
     - 0.270

.. list-table:: Double precision, same pair order, 391 covariances without the noise-free ones
   :header-rows: 1

   * - SWEEPS
     - off-diagonal norm below 2^-21 of the trace
     - worst error / tolerance
   * - 3
     - 47
     - 98
   * - 4
     - 177
     - 2.9
   * - 5
     - 360
     - 0.078
   * - 6
     - 389
     - 2.0e-8
   * - 7
     - 391
     - 5.8e-11

Every unit count gives the same picture. At 4 sweeps two spread-carrier
covariances miss the tolerance with 1 to 4 units (worst 2.90, 2.94, 2.98
and 2.91 times), and one of them, the ``spread_carriers`` case, changes
its decision (a report at rank 6). At 5 sweeps every case passes with
every number of rotation units. The worst ratio is 0.304, 0.317, 0.302
and 0.292 for 1 to 4 units (``python3 model/convergence.py``).

The smallest sweep count at which every case passes at every unit count is
5, and the specification takes it: SWEEPS = 5. The double-precision rows
show that the misses at 4 sweeps come from the pair order, which has not
converged for these covariances, and not from the arithmetic. At 5 sweeps
the ordering itself has still not fully converged in 31 of 391 cases, but
the eigenvalues meet the tolerance with a margin of three, which is what
the specification's rule asks. The fixed-point error grows slowly with
each sweep past convergence, because the angle vectoring cannot produce a
zero angle. Every converged rotation still turns by up to atan(2^-11), and
its coefficients are rounded again, so more sweeps would not buy accuracy.

A wider scan of the class alone,
``python3 model/convergence.py --size 0 --rank-one 0 --spread 3199``, takes
3,200 spread-carrier covariances (about 12 minutes). At 4 sweeps 30 to 33
of them miss the tolerance with 1 to 4 units (worst 16.7 times), and 8 or
9 change a decision. At 5 sweeps none misses and no decision changes, but
the worst ratio is 0.506, 0.657, 0.532 and 0.481 for 1 to 4 units, so the
margin within this class is about one and a half. The double-precision
Jacobi reaches 0.52 at 5 sweeps on the same set. The run exits 1 because
it has no noise-free rank-one cases to check FLOOR_DEFAULT with.

Arithmetic width
~~~~~~~~~~~~~~~~

The coefficient width sets most of the error. The comparison below runs
the 391 covariances without the noise-free ones
(``python3 model/convergence.py --variants``).

.. list-table:: Worst error / tolerance
   :header-rows: 1

   * - generator shifts
     - angle steps
     - coefficient bits
     - units
     - 5 sweeps
     - 6 sweeps
     - 7 sweeps
   * - plain
     - 12
     - 20
     - 4
     - 0.613
     - 0.795
     - 0.813
   * - rnd_i
     - 12
     - 20
     - 4
     - 0.631
     - 0.813
     - 0.855
   * - plain
     - 12
     - 22
     - 4
     - 0.567
     - 0.618
     - 0.544
   * - rnd_i (specified)
     - 12
     - 22
     - 4
     - 0.292
     - 0.371
     - 0.454
   * - rnd_i (specified)
     - 12
     - 22
     - 3
     - 0.302
     - 0.384
     - 0.469
   * - rnd_i
     - 16
     - 22
     - 4
     - 0.245
     - 0.248
     - 0.270

The specified arithmetic halves the worst error of the first one. Four
more angle steps would take off a sixth at 5 sweeps, at 4 cycles a turn.

Noise floor minimum
-------------------

For the noise-free rank-one matrices every eigenvalue but the largest
should be 0. At 5 sweeps the residue is -10 to 11 LSB over 1 to 4 units
(1,600 decompositions in the default run), as at 4 sweeps (-9 to 11). We
therefore keep

    FLOOR_DEFAULT = 2 x 11 = 22 (0x16)

With M = 4.0 the smallest threshold is then 88, eight times the worst
residue. The ``single_carrier`` case, with carriers 30 to 70 dB above the
noise and the reset values of THRESHOLD and FLOOR, gives no report, and
so does ``spread_carriers``, whose exact eigenvalue at rank 6 is 3.5.

Cycles
------

The turn rule never has to skip a pair for 1 to 4 units, because any
ROT_UNITS consecutive pairs of the list share no index. Each turn is
therefore the next ROT_UNITS pairs of the list, and every turn but the
last is full. The table uses channel_cycles = 12 + NTURNS x 44 + 120,
where 120 is the budget for the tail (the last V writes, sort, beams and
test). The RTL's tail is 13 + 38 = 51 cycles, and the bench's workload
measured 6,225, 3,145 and 1,605 cycles with 1, 2 and 4 units at 5 sweeps.
The first channel of a round took 203 cycles more (6,428, 3,348 and
1,808), because its load waits for the lane writes of the closing round.
Even that one stays within 8,800 / ROT_UNITS.

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - NTURNS
     - channel_cycles
     - channel_cycles x ROT_UNITS
     - limit
   * - 1
     - 140
     - 6,292
     - 6,292
     - 8,800
   * - 2
     - 70
     - 3,212
     - 6,424
     - 8,800
   * - 3
     - 47
     - 2,200
     - 6,600
     - 8,800
   * - 4
     - 35
     - 1,672
     - 6,688
     - 8,800

Choices of the model
--------------------

- A sum is written saturated when sat32 clips it. The saturated bit and
  STATUS[4] follow from that, and STATUS[4] is set when the window
  closes.
- With F = 0 and a smallest eigenvalue below zero, the floor is negative.
  The test is evaluated exactly as written, so residual eigenvalues
  above M x floor / 16 are flagged, negative ones included.
- Channels are decomposed in the order their windows close. A sequence
  error can change that order (as in ``tag_errors``). In the block an
  overwriting window takes the place of the window that it overwrote.
  The model has no overruns (see below).

What the model leaves out
-------------------------

- Timing. The model has no cycles. It decomposes a window as soon as it
  closes, and CHANNEL_CYCLES reads the budget formula above, not the
  array's count.
- Back-pressure on either link. ``chn_ready`` is taken as always 1, and
  reports as taken at once, so DROP_COUNT stays 0.
- Overruns. The model decomposes every window as it closes, so
  OVERRUN_COUNT stays 0. In the block, in-sequence traffic never
  overruns, but sequence errors can. The bench's ``overrun`` and
  ``overrun_race`` runs build their expected results from windows that
  the model decomposes alone.
- Resets in mid-run, the register-port handshake and its reset cases.
- The respin, unless the block is made with ``respin=True``
  (``make_cases.py --respin``). Without it ``CONTROL[4]`` reads back but
  changes nothing, and ``STATUS[5]`` stays 0. With it a rotation whose
  ``rot_mag_q`` is below 2^13 is skipped while ``CONTROL[4]`` is set,
  and every sum written saturated sets ``STATUS[5]``. CONFIG gives
  revision 0x01 either way, as both revisions of the chip do.
