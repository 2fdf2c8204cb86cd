Sweep count 5 for spread carriers
=================================

Cause
-----

SWEEPS = 4 had been taken from the model's 630 covariances, none of which
held several carriers whose steering vectors spread over all beams. One
such covariance, six sources 6 dB apart on one channel with a window of
1,024 vectors and K = 6, was left unconverged after 4 sweeps. It loads
with exponent 9, and its exact eigenvalues end in 2,714.7, 460.7, 3.5 and
2.2. The model's last three after 4 sweeps were:

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - ranks 5 to 7, 4 sweeps
     - ranks 5 to 7, 5 sweeps
   * - 1
     - 250, 218, 4
     - 461, 7, 3
   * - 2
     - 247, 221, 3
     - 462, 5, 2
   * - 3
     - 249, 224, 3
     - 465, 12, 2
   * - 4
     - 246, 219, 5
     - 459, 6, 6

That is 2.9 times the tolerance, and the excess test reported rank 6
(16 x 218 against 4.0 x 22 x 16), where the exact eigenvalues give no
report. Double-precision Jacobi in the same pair order gives 246, 218.5
and 2.4 after 4 sweeps (2.91 times) and the exact values after 5, so the
pair order had not converged. The arithmetic is not the cause.

Fix
---

- The convergence set gains 161 spread-carrier covariances: 4 to 8
  sources, each 6 dB below the last, from an integer generator, the case
  above first. ``convergence.py`` now evaluates every ROT_UNITS at every
  sweep count and compares the excess test's decisions with those of the
  exact eigenvalues.
- The rule gives SWEEPS = 5 at every unit count. The rank-one residue at 5
  sweeps is -10 to 11 LSB, so FLOOR_DEFAULT stays 22.
- SWEEPS is 5 in the model, the Jacobi control, CONFIG and the bench.
- The case above is the new test case ``spread_carriers``. Every case in
  ``tests/cases``, ``units_2`` and ``units_4`` was made again.
- The bench's rounding probe table was made again by
  ``tb/make_probe.py --write``, which kept seeds 60 and 4.
- The respin's bench patch was rebased, because its README hunk lost its
  place and ``skip_clear``'s expected reports change with the count.

Accuracy
--------

From ``python3 model/convergence.py`` (791 covariances), worst error over
tolerance, worst over 1 to 4 units:

.. list-table::
   :header-rows: 1

   * - kind
     - cases
     - 4 sweeps
     - 5 sweeps
   * - full rank
     - 40
     - 0.178
     - 0.197
   * - rank one, rank two
     - 80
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

At 4 sweeps 789 of 791 pass at every unit count, and 1 of the 161 spread
carriers changes its decision (the case above). At 5 sweeps all 791 pass
(worst 0.304, 0.317, 0.302 and 0.292 for 1 to 4 units) and no decision
changes.

A scan of the class alone
(``python3 model/convergence.py --size 0 --rank-one 0 --spread 3199``,
3,200 covariances) gives at 4 sweeps 30, 30, 32 and 33 misses for 1 to 4
units (worst 16.7 times) and 8 or 9 changed decisions. At 5 sweeps none
misses (worst 0.657, at two units) and no decision changes. The lines at
four units:

.. code-block:: text

   sweeps      pass  worst (LSB)  worst / tolerance  beams agree  decisions differ
        4 3167/3200       1293.5             16.689   7522/7522         9/3200
        5 3200/3200         38.3              0.481   7522/7522         0/3200

Within this class the margin at 5 sweeps is about one and a half, against
three over the default set.

Cycles
------

``channel_cycles`` as the CHANNEL_CYCLES register counts it, from the
cycle in which the loader takes the channel from its queue. The other
channels are the bench's workload figure. The first channel of a round
was read from the control's counter in a scratch copy of the bench that
prints it at the end of every decomposition, on the RTL of 872243e and of
this change.

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - first channel, 4 sweeps
     - others, 4 sweeps
     - first channel, 5 sweeps
     - others, 5 sweeps
     - others x ROT_UNITS, 5 sweeps
   * - 1
     - 5,196
     - 4,993
     - 6,428
     - 6,225
     - 6,225
   * - 2
     - 2,732
     - 2,529
     - 3,348
     - 3,145
     - 6,290
   * - 4
     - 1,500
     - 1,297
     - 1,808
     - 1,605
     - 6,420

Every figure stays below 8,800 / ROT_UNITS, the first channel included
(7,232 at four units). The 24 decompositions of a round take 149,603,
75,683 and 38,723 cycles at 1, 2 and 4 units against shortest windows of
221,184, 110,592 and 55,296 cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make model-check``
     - 16 tests pass; convergence exits 0 at SWEEPS = 5 and 1 at SWEEPS = 4
   * - ``signoff run signoff/ifd.toml --only bench --out build/signoff-bench``
     - bench 16 of 16 items, 49 s, ``bench_channel_cycles`` 6,225
   * - ``tools/bench/eco.sh`` on the worktree (the twelve one-unit runs)
     - 12 of 12 pass
   * - ``tools/bench/units.sh 2`` and ``4``
     - 11 of 11 at each count, cases equal the model's
   * - ``make eco-src``, ``make eco-bench``
     - three patches apply; 12 of 12 pass
   * - ``spread_carriers`` in a scratch copy of the bench (plain case run)
     - passes at 1, 2 and 4 units, no report

Before the probe table was made again, the ``registers`` run failed at 1,
2 and 4 units on the probe's diagnostic words, for example ``register 11
reads 1d100ad6, expected 1d100ad5``. The case check in ``make_cases.py``
was seen to fail on a copy of the model at 4 sweeps (``reports from [0],
expected []``).

Not run
-------

- The bench has no ``spread_carriers`` run yet. The case files exist for
  1, 2 and 4 units, and the scratch run above is the only simulation of it.
- ROT_UNITS = 3 is not simulated.
- Layout, coverage, mutants, equivalence and power were not run again.
  Synthesis alone (``make synth``, 4 threads) gave 122,094 cells with
  14,183 registers, against 122,238 for 872243e with the same script, and
  the same estimate of 0.02 ns short of 5.88 ns for both in the
  synthesis log. The turn table in the Jacobi control grows from 112 to
  140 pairs at one unit, and each channel keeps the rotation unit busy
  for 28 more turns, so the power will change. The power figures of the
  releases were measured at 4 sweeps.
- The derivative's sign-off at two units was not run again.
