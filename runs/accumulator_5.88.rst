Accumulator side at clk = 5.88 ns
=================================

We took the RTL of 8b387ec through synthesis and the clock stage at
5.88 ns (``make synth``, ``make cts``, four threads) and grouped the failing
endpoints after the clock stage's repair (``make path-classes
STUDY_STAGE=5_cts``). The block ended at -0.890 ns, -352.3 ns total and 959
failing endpoints. Besides the rotation units, failing paths ran through
the ingest unit, the accumulator lanes and the snapshot buffer. A run
repeats exactly at four threads, so each later figure is from the run of
the commit named.

The runs were made on a working branch whose base is the first trial of
the 170 MHz grade: release 1.1's RTL with clk at 5.88 ns, the settings
that follow the period and the first per-memory clock taps, named 8b387ec
below (``speed_grade.rst``). Each run's RTL is that of the main-line
commit named for it, but its flow is the trial's, not the one that
followed (b9145ef), so the main line's layouts differ from these runs;
``speed_grade.rst`` gives the integrated ones.

Causes
------

- The lanes' four multipliers took their samples straight from the ingest
  unit's lane bus. The bus registers sit at the west pin edge on the
  ingest's own gated clock, which reached them 0.53 ns after the lane's,
  and the products were placed from the pin edge into the channel.
- ``ii_q + qq_q`` was a 25-bit ripple chain (4.38 ns in synthesis without
  wires) stretched across the channel, 5.2 ns after placement and 6.0 ns
  after the clock stage.
- ``first_q[2]`` selected all 66 base bits of the sum stage, and
  ``ovf_re_q``, which synthesis keeps unbuffered for the respin, drove the 32
  saturation muxes of its component.
- The strip registers of the upper lanes were placed next to their lanes,
  1.2 mm above the snapshot band, so the exponent's eight negations and ORs
  shared a cycle with 2.3 ns of wire.
- ``shift_q`` selected every stage of all eight shifters, and it was loaded
  from the record tables by a path that crosses the block.
- ``slot_q`` drove the select decode of all 192 lane-bus bits along 1.1 mm
  of pin edge through one chain of buffers.

Fixes
-----

- b6398a4: the lane registers its samples and forms each component as one
  tree of two products, so the latency is unchanged. The sum stage reads a
  copy of the first flag for each component, and the saturation muxes read
  copies of the overflow registers.
- 19b932c: each lane sends the OR of its two written magnitudes from a flop
  loaded with the snapshot write, and the snapshot ORs four words.
- 563e973: a shift register for each value, taken from ``load_exponent`` at
  the next edge of the record clock.
- b89fe63: the slot is decoded a cycle early, in a copy for each lane.

Results
-------

Worst slack after the clock stage's repair, with failing endpoints:

.. list-table::
   :header-rows: 1

   * - class
     - 8b387ec
     - b89fe63
   * - lane bus to the products
     - -0.646 (103)
     - +4.367 to ``samples_q``
   * - products to ``product_re_q``/``product_im_q``
     - -0.759 (24)
     - -0.105 (7) from ``samples_q``, one stage less
   * - sum stage (``first``, read data, product to sum and overflow)
     - -0.334 (6)
     - +0.289
   * - lane to the snapshot strip
     - -0.300 (2)
     - +1.431
   * - lane registers to the lane's memory pins
     - +0.477
     - +2.021
   * - accumulator control to the lanes' memory pins
     - +0.726
     - +0.869
   * - strip to the exponent
     - -0.890 (40)
     - +2.512
   * - records and queue to ``shift_q``
     - -0.581 (5)
     - +1.165
   * - ``shift_q`` to ``load_entry``
     - -0.529 (21)
     - +0.238
   * - ingest to the lane bus
     - -0.122 (4)
     - +0.597
   * - ingest to the accumulator control
     - -0.176 (48)
     - +0.367
   * - lane memory reads (clock tree)
     - -0.046 (2)
     - +0.267
   * - snapshot memory reads (clock tree)
     - -0.010 (1)
     - +0.415
   * - whole block
     - -0.890, -352.3, 959
     - -0.238, -14.9, 249

After placement's repair every accumulator class of b89fe63 is at +0.041 ns
or more, and the block at -0.037 ns (-0.273 ns on 8b387ec). Synthesized cell
area is 2,935,709 um2 against 2,938,040 um2, and the starting utilization
62.7% against 62.8%. The locked bench passes on every commit (16 of 16,
vector_cycles 9, channel_cycles 4,993).

The product stage
-----------------

The product stage is still open. Synthesis builds it just fast enough for
its own estimate: a synthesis of the lane alone reports the clock as loose
("a build for speed would have some 1.60 ns to spare") and the stage at
+0.058 ns. After the clock stage it ended between -0.477 ns and +0.010 ns in
the six runs of this lane, and the worst paths have 26 to 31 cells over
about 400 um of the 700 um channel. Lane 0's cells also spill into the west
strip in two of them. The lane channel takes its 120 um floor, because the
floorplan counts only instances named after the lanes, which are the
registers.

Two trials were not kept:

- The column samples split into 6-bit halves, with the halves added in a
  second stage and the slot interface registered once more in the ingest
  unit, ended at -0.378 ns and -0.011 ns for the two stages, and cost
  16,418 um2.
- With the paths inside the Jacobi array given two cycles in a study copy of
  the constraints, synthesis met its estimate to 0.02 ns, and the product
  stage still ended at -0.349 ns.

Not run: routing, sign-off beyond the design and bench groups, and power.
