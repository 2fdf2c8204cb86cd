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
     - 10 s
   * - ``python3 model/convergence.py``
     - the convergence tables, the smallest passing sweep count, the
       rank-one residue and the cycle table below; exits with 1 when a
       case fails at SWEEPS or FLOOR_DEFAULT no longer covers the residue
     - 45 s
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
overflowed. The largest magnitudes seen are below.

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

The test set has 630 covariances, each built from 12-bit samples and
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
- 400 noise-free rank-one matrices (one integer vector repeated).

Each fixed-point result is compared with ``numpy.linalg.eigh`` of the
loaded matrix A, sorted, against the specification's tolerance
(2^-15 max|lambda_ref| + 32). Beams are compared for every eigenvalue
whose gap to the others is at least 2^-6 of the largest and whose
eigenvector has a clear largest component.

.. list-table:: Fixed point, four rotation units
   :header-rows: 1

   * - SWEEPS
     - cases within tolerance
     - worst error (LSB)
     - worst error / tolerance
     - beams agreeing
   * - 3
     - 606 / 630
     - 6,483
     - 97.6
     - 1,010 / 1,010
   * - 4
     - 630 / 630
     - 32.1
     - 0.220
     - 1,010 / 1,010
   * - 5
     - 630 / 630
     - 38.1
     - 0.292
     - 1,010 / 1,010
   * - 6
     - 630 / 630
     - 54.1
     - 0.371
     - 1,010 / 1,010
   * - 7
     - 630 / 630
     - 62.1
     - 0.454
     - 1,010 / 1,010

.. list-table:: Double precision, same pair order, 230 covariances without the noise-free ones
   :header-rows: 1

   * - SWEEPS
     - off-diagonal norm below 2^-21 of the trace
     - worst error / tolerance
   * - 3
     - 47
     - 98
   * - 4
     - 165
     - 0.056
   * - 5
     - 230
     - 2.0e-8
   * - 6
     - 230
     - 5.8e-11

At 4 sweeps every case passes with every number of rotation units. The
worst ratio is 0.236, 0.218, 0.232 and 0.220 for 1 to 4 units
(``python3 model/convergence.py``).

The smallest passing sweep count is 4, and the specification takes it:
SWEEPS = 4. At 4 sweeps the ordering itself has not fully converged (165
of 230 cases reach 2^-21 of the trace in double precision), but the
eigenvalues meet the tolerance with a margin of four and a half, which is
what the specification's rule asks. The fixed-point error grows slowly
with each sweep past convergence, because the angle vectoring cannot
produce a zero angle. Every converged rotation still turns by up to
atan(2^-11), and its coefficients are rounded again, so more sweeps would
not buy accuracy.

Arithmetic width
~~~~~~~~~~~~~~~~

The coefficient width sets most of the error. The comparison below runs
the 230 covariances without the noise-free ones.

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
     - 0.612
     - 0.743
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
     - 0.217
     - 0.248
     - 0.249

The specified arithmetic halves the worst error of the first one. Four
more angle steps would take off another third, at 4 cycles a turn.

Noise floor minimum
-------------------

For the noise-free rank-one matrices every eigenvalue but the largest
should be 0. At 4 sweeps the residue is -9 to 11 LSB over 1 to 4 units
(1,600 decompositions in the default run). We therefore set

    FLOOR_DEFAULT = 2 x 11 = 22 (0x16)

With M = 4.0 the smallest threshold is then 88, eight times the worst
residue. The ``single_carrier`` case, with carriers 30 to 70 dB above the
noise and the reset values of THRESHOLD and FLOOR, gives no report.

Cycles
------

The turn rule never has to skip a pair for 1 to 4 units, because any
ROT_UNITS consecutive pairs of the list share no index. Each turn is
therefore the next ROT_UNITS pairs of the list, and every turn but the
last is full. The table uses channel_cycles = 12 + NTURNS x 44 + 120,
where 120 is the budget for the tail (the last V writes, sort, beams and
test). The RTL's tail is 13 + 38 = 51 cycles, and the bench measured
4,993 cycles with one unit.

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - NTURNS
     - channel_cycles
     - channel_cycles x ROT_UNITS
     - limit
   * - 1
     - 112
     - 5,060
     - 5,060
     - 8,800
   * - 2
     - 56
     - 2,596
     - 5,192
     - 8,800
   * - 3
     - 38
     - 1,804
     - 5,412
     - 8,800
   * - 4
     - 28
     - 1,364
     - 5,456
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
- Overruns. They cannot occur with the windows that the block accepts,
  and OVERRUN_COUNT stays 0.
- Resets in mid-run, the register-port handshake and its reset cases.
- The respin, unless the block is made with ``respin=True``
  (``make_cases.py --respin``). Without it ``CONTROL[4]`` reads back but
  changes nothing, and ``STATUS[5]`` stays 0. With it a rotation whose
  ``rot_mag_q`` is below 2^13 is skipped while ``CONTROL[4]`` is set,
  and every sum written saturated sets ``STATUS[5]``. CONFIG gives
  revision 0x01 either way, as both revisions of the chip do.
