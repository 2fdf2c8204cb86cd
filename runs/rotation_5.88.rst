Rotation unit and Jacobi controller at 5.88 ns
==============================================

The trial of clk at 5.88 ns (8b387ec) ended the clock stage at -0.890 ns
with 959 failing endpoints, and the worst classes lay in the rotation unit
and the Jacobi controller. We changed their RTL in three steps and took
each through synthesis, placement with repair and the clock stage with its
repair (``make cts``, four layout threads), then grouped the failing
endpoints with ``make path-classes STUDY_STAGE=5_cts`` at 5.88 ns. The
last step was also routed (``make route``). Slack is at the slow corner
with 5% derates and 0.2 ns setup uncertainty.

The runs were made on a working branch whose base is the first trial of
the 170 MHz grade: release 1.1's RTL with clk at 5.88 ns, the settings
that follow the period and the first per-memory clock taps, named 8b387ec
below (``speed_grade.rst``). Each run's RTL is that of the main-line
commit named for it, but its flow is the trial's, not the one that
followed (b9145ef), so the main line's layouts differ from these runs;
``speed_grade.rst`` gives the integrated ones.

Causes
------

- Vectorings: the controller's ``micro_step_q`` drove about 310 shifter
  cells in the unit through a buffer tree, from the ungated clock (2.44 ns
  of latency) to registers behind the unit's gate (1.77 ns), and each
  double micro-rotation was two shifts and two carry chains in series.
- Phase generator: two rounded shifts in series, each a four-level
  shifter on a binary index.
- Element update: the coefficient side passed the multipliers' digit
  encoders and their select buffers (1.1 to 1.7 ns) before the first
  partial product, and the y operand fed eight products through 1.4 ns of
  buffers.
- Read select: a mux on ``state_q`` for the excess test's V reads and the
  address decode came before a select for each element, and each element's
  48 bits lie spread over the bit-sliced store (1.1 x 0.9 mm for one
  element), so those selects became chains of small buffers.
- Difference: synthesis built the 25-bit difference as a ripple chain
  behind the y operand's buffer tree.

Changes
-------

- 16cf967: each vectoring and generator keeps its own index on the unit's
  clock, loaded in the cycles that load its registers (one-hot for the
  phase steps), with a copy for each shifter pair. The angle vectoring's
  two rotations by the same i become one sum per component,
  x + 2d (y >> i) - (x >> 2i) - ex. The coefficients are rounded at offset
  25 from the generators' registers.
- 2ccd691: the read selects are registered as a one-hot row and column, the
  store selects a column within every row and then the row, and the excess
  test hands its next addresses to the controller, which registers them as
  unit 0's selects.
- 4f6d8d5: the coefficients are held as radix-4 digits, decoded at load,
  and each product is the sum of its digit rows. The v products and the
  diagonal difference read copies of the y operand.

The function is unchanged: the bench passed 16 of 16 after each step
(vector_cycles 9, channel_cycles 4,993 at one unit), as did the runs at two
and four units, the respin's bench on the patched copy and the proof of
synthesis against RTL.

Results
-------

Worst slack of each class at the clock stage (ns). A class that does not
fail is not listed by the study; for 4f6d8d5 the figures are the worst
path between the class's registers.

.. list-table::
   :header-rows: 1

   * - class
     - 8b387ec
     - 16cf967
     - 2ccd691
     - 4f6d8d5
   * - element update
     - -0.761
     - -0.153
     - -0.603
     - +0.220
   * - phase generator
     - -0.693
     - -0.055
     - -0.591
     - +0.237
   * - phase vectoring
     - -0.827
     - -0.024
     - -0.609
     - +0.218
   * - angle vectoring
     - -0.837
     - -0.061
     - -0.504
     - +0.258
   * - read select
     - -0.708
     - not failing
     - -0.275
     - +0.261
   * - coefficient load
     - -0.489
     - not failing
     - not failing
     - +0.563
   * - gain
     - -0.343
     - not failing
     - not failing
     - +0.280
   * - difference
     - -0.342
     - not failing
     - -0.098
     - +0.316
   * - rounding
     - -0.134
     - not failing
     - not failing
     - +0.412

.. list-table::
   :header-rows: 1

   * - figure
     - 8b387ec
     - 16cf967
     - 2ccd691
     - 4f6d8d5
   * - synthesized cell area (um2)
     - 2,938,040
     - 2,930,252
     - 2,951,024
     - 2,881,846
   * - synthesis estimate (ns)
     - -0.54
     - -0.45
     - -0.63
     - -0.02
   * - starting utilization
     - 62.8%
     - 62.6%
     - 63.2%
     - 61.1%
   * - placement after repair (ns)
     - -0.273
     - -0.013
     - -0.452
     - +0.128
   * - clock stage, study (ns)
     - -0.890
     - -0.153
     - -0.609
     - +0.129
   * - failing endpoints
     - 959
     - 202
     - 519
     - 0

The run of 2ccd691 moved the unit's unchanged classes by about 0.45 ns
against the run before it, so the placement varies that much between
netlists that differ in one unit. The read select then ended 0.3 to 0.5 ns
ahead of the unit's classes, where before it had ended level with them.

4f6d8d5, routed::

    global route       worst slack max -0.231   repaired  +0.129
    routed             worst slack max -0.160   tns -1.345
    final              worst slack max  0.040   worst slack min 0.054

The final worst path is the excess test's limit product
(``u_excess.limit_q``); the element update follows at +0.054 ns. The router
left no violation.

Open
----

- ``make route-check`` fails on the memory lead of snapshot macros 2 and 3
  (0.627 and 0.616 ns against at least 0.700 ns). The trial's own clock
  stage had 0.365 to 0.671 ns on the snapshot macros.
- No whole sign-off was run. Layouts at two and four units were not run.
- The mutant draw was not repeated. The survivor that the Verification
  notes argue equivalent (``turn_offset <= 24`` in the angle generator) is
  argued there from the coefficients loading at offset 24, and they now
  load at 25 from the generators' registers.
