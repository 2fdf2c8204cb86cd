Kenai-ifd specification
=======================

Kenai-ifd is the co-channel interference detector of the payload monitor
ASIC. It accumulates an 8x8 Hermitian covariance matrix for each of 24
channels from the channelizer's beam-port snapshots, decomposes each matrix
into eigenvalues and eigenvectors with a Jacobi array, and reports every
residual eigenvalue that stands above the noise floor, together with the
beam it came from. It is built as one flat level (top module ``ifd``) on
IHP SG13G2, with 12 SRAM macros, full scan and spare cells for a metal-only
respin. The layout closes at 170 MHz, so that it also serves payloads whose
channelizer runs at 155 MHz.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench follow. Port, register and report formats
are tabulated in :doc:`interface`. The floorplan and supply plan are in
:doc:`integration`.

Data flow
---------

A snapshot vector holds one 12-bit complex sample for each of the eight
beam ports of one channel. Vectors arrive with channels interleaved, one
vector every 9 cycles, so a round of 24 channels takes 216 cycles.

1. Ingest checks the channel tag and hands the vector to the accumulator
   lanes, two samples a lane in each of the 9 cycles of the vector.
2. Four accumulator lanes form the 36 unique products x_i conj(x_j)
   (i <= j) and add them to 32-bit running sums held in eight two-port
   macros.
3. When a channel's window closes, the final sums are written to the
   snapshot buffer together with a block-floating exponent and a
   saturated bit.
4. The Jacobi array loads one channel's snapshot into the working matrix
   A, sets the eigenvector matrix V to the identity and runs a fixed
   number of sweeps of complex Jacobi rotations.
5. The excess test sorts the eigenvalues, compares the residual ones with
   the noise floor and queues a 64-bit report for each flagged eigenvalue.

Every channel is decomposed once per window. The windows of all channels
close in the same round, and the 24 decompositions that follow finish
inside the shortest window.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 5.88 ns (170 MHz); any period up to 6.45 ns (155 MHz)
     - everything but the register-port front end
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - ``ifd_reg_port`` and its synchronizers

In mode ``shift`` both clocks run at 40 ns, ``scan_mode`` and ``scan_en``
are 1, and the 16 scan chains shift. In mode ``func`` both are 0.

Each memory's clock pins lead the registers that capture its read data by
at least 0.7 ns at the slow corner, derates included, because a read takes
up to 5.6 ns there and the capture register's setup and the uncertainty
take the rest of a 5.88 ns cycle. The lead comes from each memory's own
tap on the clock tree and, where the tree has no tap early enough, from a
buffer on the capture registers' clock.

Each domain has an active-low reset pin (``rst_n``, ``reg_rst_n``) that
passes a two-flop synchronizer (``ifd_reset_sync``) in its own domain.
Control flops use the synchronized reset synchronously. The synchronizer's
output rises on the second rising edge after the pin falls, and the flops
behind it clear on the third. The output falls on the second edge after
the pin rises. ``chn_ready`` and ``rpt_valid`` are 0 from the third edge
after the pin falls until the third edge after it rises, and a vector
taken up to the third edge is discarded with the open windows. The
register domain is the same with ``reg_ack``. A reset of one domain alone
does exactly this:

- Core reset: clears the accumulator control, window counts, snapshot
  flags, the Jacobi array, the excess test, the report FIFO, all
  registers of the map and the core side of the register handshake
  (with the exception below). ``chn_ready`` and ``rpt_valid`` are 0 while
  the core is in reset. SRAM contents are not cleared; the first vector
  of every window overwrites them. The register domain keeps its state,
  and an access that it has already passed to the core is completed
  after the core reset ends.
- Register reset: clears the register-domain handshake level, ``reg_ack``
  and ``reg_rdata``. The configuration lives in the core domain and is
  kept. Vectors and reports flow on.

No port accepts a transfer while the logic behind it is in reset:
``chn_ready`` and ``rpt_valid`` are 0 during a core reset, and ``reg_ack``
does not rise while the register domain is in reset, nor while the core
domain's reset has been seen by the register domain (three ``reg_clk``
edges after its synchronizer's output rises, see :doc:`interface`).

These flops of the register handshake have no reset, because a reset of
one domain must not make the other side repeat or lose an access:

.. list-table::
   :header-rows: 1

   * - flops
     - domain
     - rule
   * - held address, direction and write data
     - register
     - loaded only at a capture
   * - served flag
     - register
     - set at a capture, and set by a register reset while ``reg_req`` is
       high; cleared in any cycle (in reset too) in which ``reg_req`` is
       low; no capture while it is set
   * - request-level synchronizer
     - core
     - two plain flops
   * - read-data hold
     - core
     - loaded only when the core performs an access
   * - acknowledge level
     - core
     - cleared by a core reset only while the synchronized request level is
       low, so an access that the core has performed is never performed
       again after a core reset

Datapath registers without a control function (operands, products, matrix
elements) have no reset either. None of them reaches an output before the
logic that uses it has written it.

At power-up and after scan shift ``reg_rst_n`` must be held low for at
least three ``reg_clk`` cycles with the clock running before ``rst_n``
rises, so that the request level is known before the core leaves reset.

Ingest
------

``chn_data[191:0]`` holds beam b in bits 24b+23 to 24b, with I in the low
12 bits and Q in the high 12 bits, both two's complement.
``chn_data[196:192]`` is the channel tag and ``chn_data[199:197]`` are
ignored.

- The first flop stage sits at the west pins. ``chn_ready`` comes from a
  flop. Two vector buffers let a vector be accepted every 9 cycles. A
  source that offers vectors faster sees ``chn_ready`` fall until a buffer
  is free.
- A tag above 23 is a range error. The vector is dropped, the range
  counter counts it and the range flag is set. Such a vector takes no
  vector buffer, so range errors can be accepted in consecutive cycles.
- Otherwise a tag that is not the previous accepted in-range tag plus one
  (modulo 24) is a sequence error. It is counted and flagged, and the
  vector is accumulated under its own tag. The first in-range vector after
  a core reset sets the reference and is never a sequence error.
- While ``CONTROL.enable`` is 0, vectors are accepted and discarded, and
  every channel's window count is held at zero, so the first vector of
  each channel after enable starts a new window. Tag checks and counters
  run whether or not the block is enabled, and ``chn_ready`` throttles
  the same way. Windows that closed before the disable are still
  decomposed and reported.
- A vector is accumulated only if enable is 1 both when it enters the
  vector buffers and when its first slot starts. A vector that is accepted
  in the last cycles before a disable is therefore dropped. The reference
  model samples enable once per vector and differs from the block only
  there.

Covariance accumulator
----------------------

Entries are numbered e = 0 to 35 in row-major order of the upper triangle:
(0,0), (0,1), ..., (0,7), (1,1), ..., (7,7). Lane L (0 to 3) owns entries
9L to 9L+8, and slot s (0 to 8) of a vector's 9 cycles processes entry
9L+s.

For entry (i, j) the product is

    p = x_i conj(x_j) = (I_i I_j + Q_i Q_j) + j (Q_i I_j - I_i Q_j)

Both components fit in 25 bits. The running sum of each component is a
32-bit two's complement value, updated as

- first vector of a window: sum = p (nothing is added, because SRAM
  contents are never reset);
- every other vector: sum = sat32(sum + p), where sat32 clips to
  [-2^31, 2^31 - 1].

Sums live in two two-port 256x32 macros per lane (real and imaginary), at
word address channel x 9 + slot. Port A reads, port B writes, and the
read-to-write loop of one word is at most 8 cycles, so that two vectors of
one channel in consecutive slots of 9 cycles each see the other's sum.
Port A never reads the word that port B writes in the same cycle.

Each lane registers the overflow of each component (``ovf_re_q``,
``ovf_im_q``): 1 in the cycle after a sum that is written saturated, 0 in
every other cycle, including cycles whose slot writes no sum. The product
written alone at a window's first vector never sets it. A lane's clock
runs for at least two cycles after its last write so that these registers
clear.

The window length N (256 to 4096 vectors per channel) is kept per channel
as a 12-bit count (0 to N-1). A window length is taken up at the start of
each channel's window. The last vector of a window also writes the final
sums to the snapshot buffer.

Saturation is part of normal operation. The diagonal sums saturate first,
at these input levels (rms magnitude of one beam's complex samples,
relative to the complex full scale 2048 sqrt(2)):

.. list-table::
   :header-rows: 1

   * - window N (vectors)
     - highest rms magnitude without saturation
     - dBFS
   * - 256
     - 2896 (full scale)
     - 0.0
   * - 512
     - 2048
     - -3.0
   * - 1024
     - 1448
     - -6.0
   * - 2048
     - 1024
     - -9.0
   * - 4096
     - 724
     - -12.0

A full-scale corner sample (-2048, -2048) saturates even a 256-vector
window. Each channel's snapshot carries a saturated bit, set when any of
its 72 sums was written saturated during that window. Every report of the
channel and the diagnostic window show it.

Snapshot buffer
---------------

Four single-port 256x64 macros, one per lane, hold one snapshot of every
channel, at the lane's word address channel x 9 + slot, with the real sum
in bits 31:0 and the imaginary sum in bits 63:32.

The block-floating exponent of a channel is computed from the 72 values
written at its window's last vector. With M the largest magnitude among
them (|-2^31| = 2^31) and lead(M) the position of its leading one, the
exponent is

    e = lead(M) - 18 for M > 0, and e = 0 for M = 0,

a signed value from -18 to 13, kept with the saturated bit in flops for
each of the 24 channels. The exponent scales the snapshot so that its
largest component lies in [2^18, 2^19] (rounding can reach 2^19 exactly),
leaving a sign bit and four bits
of headroom in the 24-bit working matrix.

Lane writes take priority over loader reads. During the closing round every
snapshot macro is written in every cycle, so the first load waits up to
about 207 cycles. A channel whose snapshot has not been loaded when its
next window closes is overwritten. This is counted as an overrun and
flagged. An overwriting window takes the place of the window that it
overwrote. A snapshot counts as loaded once the loader has issued the last
of its nine reads: a close whose lane writes start earlier, even after the
channel has left the queue, is an overrun. The loader then holds its reads
of that channel until the new window's exponent is known, and starts the
load again at the first word with the new window's exponent, saturated bit
and sequence. In-sequence traffic at the window lengths that the block
accepts never overruns, but sequence errors, which are accumulated under
their own tag, can close a channel's windows faster than a round.

Jacobi array
------------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - A element, real and imaginary
     - 24-bit two's complement integer, the snapshot's scale
   * - V element, real and imaginary
     - 24-bit two's complement, 1.0 = 2^22
   * - rotation coefficients c, s, u, v
     - 22-bit two's complement, 1.0 = 2^20
   * - phase vectoring registers
     - 28-bit two's complement, element value x 4
   * - angle vectoring registers
     - 32-bit two's complement, element value x 4
   * - coefficient generator registers
     - 26-bit two's complement, 1.0 = 2^24

In this section x >> k is an arithmetic shift right (rounding towards minus
infinity), sat24 clips to [-2^23, 2^23 - 1], and rnd_k(z) =
floor((z + 2^(k-1)) / 2^k) for k >= 1, with rnd_0(z) = z.

Load
~~~~

The loader reads the 36 entries of one channel in 9 cycles (one word of
each snapshot macro a cycle). Each 32-bit component v becomes

- rnd_e(v) for e > 0, v for e = 0, and v x 2^(-e) for e < 0,

which always fits in 24 bits. Entry (i, j) is written to A[i][j], and its
conjugate to A[j][i]. Diagonal entries have a zero imaginary part. V is
set to the identity (2^22 on the diagonal). Loading takes 12 cycles when
the snapshot macros are free. Lane writes can delay a beat, and the first
turn starts in the cycle after the last load write, whenever that is.

Pair order and turns
~~~~~~~~~~~~~~~~~~~~

A sweep visits the 28 pairs (p, q), p < q, in the parallel cyclic order.
Step k (0 to 6) places 0 at position 0 and 1 + ((m - 1 + k) mod 7) at
position m (1 to 7), and pairs positions m and 7 - m for m = 0 to 3, in
that order. Step 0 is (0,7), (1,6), (2,5), (3,4), and step 1 is (0,1),
(2,7), (3,6), (4,5).

The pair list is SWEEPS sweeps long and runs on across steps and sweeps.
Each turn takes pairs from the head of the list, skipping any pair that
shares an index with a pair already taken for the turn, until it has
ROT_UNITS pairs or the list is exhausted. Skipped pairs stay at the head,
in order, for the next turn. Rotation unit u takes the turn's pair u.
With four units each turn is one step, and a decomposition has 35 turns.
With three units every turn but the last is full (47 turns).

A turn has two passes, separated by a barrier.

- Row pass: each unit reads its two rows of A (all 8 columns) and writes
  them back rotated.
- Column pass: after the last row write of every unit, each unit reads its
  two columns of A and of V and writes them back rotated.

No element is written by two units in one pass. An element that lies in
the rows of one pair and the columns of another gets both rotations, the
row rotation first. The value of every element after a turn therefore
does not depend on the order of issue within a pass, and the reference
model computes turns as whole matrix operations.

Rotation parameters
~~~~~~~~~~~~~~~~~~~

For its pair (p, q) a unit reads a = A[p][q] = (ar, ai), Re A[p][p] and
Re A[q][q] at the start of the turn.

*Phase vectoring.* The unit forms x = 4 ar, y = 4 ai and pre-rotates:
if ar < 0 and ai >= 0, (x, y) becomes (4 ai, -4 ar) and q0 = +1; if ar < 0
and ai < 0, (x, y) becomes (-4 ai, 4 ar) and q0 = -1; otherwise q0 = 0.
Then for i = 0 to 17 (two micro-rotations a cycle):

    sigma_i = +1 if y >= 0 else -1
    x, y = x + sigma_i (y >> i), y - sigma_i (x >> i)

The final x is r = K18 |a| x 4, where Kn is the product of
sqrt(1 + 2^(-2i)) for i < n (K18 = K12 = 1.646760). The unit registers
``rot_mag_q`` = r >> 2 (26 bits). The rotation is the identity, and
``rot_skip_q`` is set, when ``rot_mag_q`` is zero. This happens exactly
when a = 0. The zero test is kept as two nets, bits 25:13 zero and bits
12:0 zero, because the respin's rotation skip ignores the low half while
``CONTROL[4]`` is set (see Spare cells and the respin).

*Angle vectoring.* With X = Re A[q][q] - Re A[p][p] (25 bits) the unit forms

    XK = floor(X x 107922 / 2^14)     (107922 = round(K18 x 2^16))

so that XK is X x K18 x 4 like r. It sets g = 1 if X < 0, else 0, and
vectors (x, y) = (|XK|, 2 r) with double micro-rotations, one a cycle,
for i = 0 to 11:

    d_i = +1 if y >= 0 else -1
    x, y = x + d_i (y >> i), y - d_i (x >> i)      (twice, same i and d_i)

The double rotation turns the vector by 2 d_i atan(2^-i), so the rotation
angle is theta = (1 - 2g) sum of d_i atan(2^-i), which satisfies
tan 2 theta = 2|a| / X to within the angle resolution. theta lies in
[-pi/4, pi/4].

*Coefficient generators.* The phase generator starts from (G0, 0) with
G0 = round(2^24 / (K18 K12)) = 6186701, rotated by q0 x 90 degrees
((0, G0) for q0 = +1, (0, -G0) for q0 = -1), and applies, one cycle behind
the phase vectoring,

    x, y = x - sigma_i rnd_i(y), y + sigma_i rnd_i(x)     i = 0 to 17

giving (cp, sp) = (cos phi, sin phi) / K12 in generator units, where phi
is the phase of a. The angle generator applies, for i = 0 to 11 with
tau_i = (1 - 2g) d_i, one micro-rotation a cycle,

    x, y = x - tau_i rnd_i(y), y + tau_i rnd_i(x)

to three vectors that start at (G1, 0), (cp, 0) and (sp, 0), with
G1 = round(2^24 / K12) = 10188014. Their results give the coefficients,
each rounded as rnd_4 to 22 bits:

.. list-table::
   :header-rows: 1

   * - vector
     - x result
     - y result
   * - from (G1, 0)
     - c = cos theta
     - s = sin theta
   * - from (cp, 0)
     - v_r = c cos phi
     - u_r = s cos phi
   * - from (sp, 0)
     - v_i = c sin phi
     - u_i = s sin phi

so that u = s e^(j phi) and v = c e^(j phi).

Element update
~~~~~~~~~~~~~~

Every element pair (x, y) of a rotation is updated with four sums of three
products each, rounded and clipped:

    x'_r = sat24(rnd_20(c x_r - u_r y_r + u_i y_i))
    x'_i = sat24(rnd_20(c x_i - u_r y_i - u_i y_r))
    y'_r = sat24(rnd_20(s x_r + v_r y_r - v_i y_i))
    y'_i = sat24(rnd_20(s x_i + v_r y_i + v_i y_r))

- Row pass, column k = 0 to 7: x = A[p][k], y = A[q][k], with u and v as
  above.
- Column pass, row k = 0 to 7: x = A[k][p], y = A[k][q], and x = V[k][p],
  y = V[k][q], with u_i and v_i negated (u and v conjugated).

These are x' = c x - u y and y' = s x + v y, the real rotation by theta in
the (p, q) plane times the phase factor diag(1, e^(j phi)), applied from
the left in the row pass, and their conjugate transpose from the right in
the column pass. A rotation whose ``rot_skip_q`` is set writes none of its
elements, in either pass, to A or V. The skip flag is sampled when an
element is issued and travels with it to its write-back, so a later load
of ``rot_skip_q`` cannot change the write of an element already issued.

The generators round their shifted operands (rnd_i rather than a plain
shift) and the coefficients have 22 bits, because with plain shifts and
20-bit coefficients the rotations shrank |v| by about 7e-7 each on
average, and the largest eigenvalue of a strong 4,096-vector carrier
drifted past the tolerance below as the sweeps went on. The rotations are applied with
multipliers rather than micro-rotation pipelines, because the write-back
latency enters every turn twice (see Throughput).

Sweeps and accuracy
~~~~~~~~~~~~~~~~~~~

SWEEPS = 5. The eigenvalues are the real parts of the diagonal of A after
the last turn, and eigenvector j is column j of V.

The reference model checks the fixed-point eigenvalues against a
double-precision eigendecomposition of the same scaled matrix (the A that
the loader writes). The tolerance is

    |lambda_fixed - lambda_ref| <= 2^-15 x max |lambda_ref| + 32

for every sorted eigenvalue, over the model's test set of covariances,
including saturated and rank-deficient ones. SWEEPS is the smallest sweep
count that meets it in every case of that set, at every ROT_UNITS from 1
to 4. The model's set has 791 covariances (:doc:`model`). It fails at 3
sweeps (worst error 98 times the tolerance) and at 4, where two of its 161
covariances of several carriers with steering vectors spread over all
beams are still unconverged (worst 2.98 times). It passes at 5 (worst 0.32
times). The double-precision Jacobi with the same pair order shows the
same miss at 4 sweeps (2.91 times), so the pair order, not the arithmetic,
sets the count.

One such covariance is the test case ``spread_carriers`` (six sources 6 dB
apart, K = 6). Its exact eigenvalue at rank 6 is 3.5, far below the reset
threshold of 4.0 x 22. With 4 sweeps the model gives 218 to 224 at rank
6 for 1 to 4 units, which is reported. With 5 sweeps it gives 5 to 12, and
nothing is reported.

The schedule was budgeted for 6 sweeps. Note that more sweeps do not make
the eigenvalues more accurate once the order has converged, because the
angle vectoring never produces an exactly zero angle and each further
sweep adds a little rounding error (0.38 times the tolerance at 6 sweeps).

Turn schedule
~~~~~~~~~~~~~

All units run one static schedule of TURN_CYCLES = 44 cycles, counted from
the turn's first read. Each unit has one read path for x and one for y,
each of which reads any element of A or V into the unit's operand register
in one cycle, and one write-back path from the unit's result registers to
the element flops, also one cycle.

.. list-table::
   :header-rows: 1

   * - offset
     - step
   * - 0
     - read A[p][q] (x path) and A[p][p] (y path)
   * - 1
     - read A[q][q] (y path); pre-rotation
   * - 2 to 10
     - phase vectoring, two micro-rotations a cycle; X and XK
   * - 3 to 11
     - phase generator
   * - 11
     - ``rot_mag_q`` and ``rot_skip_q`` registered; angle vectoring set up
   * - 12 to 23
     - angle vectoring, one double micro-rotation a cycle
   * - 13 to 24
     - angle generator
   * - 25 to 32
     - row pass issue, columns 0 to 7; products at issue + 1, rounding at
       issue + 2, write-back at issue + 3; at 25 the coefficients are
       rounded from the generators' registers, in time for the first
       products
   * - 33 to 35
     - last row writes; u_i and v_i negated
   * - 36 to 43
     - column pass issue on A, the rows that the next turn's vectorings
       read first (the unit's own two rows, then any row p' of a next
       pair (p', q') whose q' is one of the unit's columns), the others
       in ascending order
   * - 46 to 53 (offsets 2 to 9 of the next turn)
     - column pass issue on V, rows 0 to 7

The next turn's reads at its offsets 0 and 1 find every element that they
need already written, because those elements were issued at offsets 36 to
39. The V issue of one turn overlaps the vectoring of the next. Its
products use the coefficients of its own rotation, which are loaded again
only at offset 25 of the following turn, and each issued element carries
its own write enable (the skip flag sampled at issue), because
``rot_skip_q`` is loaded again at offset 11, before the last V write at
offset 12. The first turn of a channel issues no V, and the next load
waits for the excess test.

A decomposition is LOAD (12 cycles), NTURNS turns of 44 cycles, and the
tail: the last V writes end 12 cycles after the last turn, and the excess
test follows. channel_cycles is counted from the cycle in which the loader
takes the channel from its queue, so a load that waits for lane writes (up
to about 207 cycles for the first channel of a round) counts its wait. It
ends when the last report of the channel enters the report FIFO (or at the
end of the test, if there is none). With one unit that is 6,225 cycles,
and 6,428 for the first channel of a round, whose load waits for the
closing writes of the other 23 channels.

Excess test and reports
-----------------------

The eight eigenvalues lambda_j (24 bits, signed) are sorted in descending
order, with ties in ascending column order, into ranks 0 to 7. With K from
``CONTROL``, the floor is

    floor = max(lambda at rank 7, F)

and the eigenvalue at rank r, for K <= r <= 6, is flagged when

    16 lambda_r > M x floor

with M from ``THRESHOLD`` (unsigned, 4 fraction bits) and F from ``FLOOR``,
both compared exactly. Rank 7 is never flagged for M >= 1, and with K = 7
nothing is flagged. With F = 0 and a smallest eigenvalue of zero or below,
the floor is not positive, and every residual eigenvalue with 16 lambda
above M x floor is flagged, which includes every positive one.

The beam of the eigenvalue at column j is the row b of V whose component
has the largest magnitude

    mag(b) = (V[b][j]_r >> 10)^2 + (V[b][j]_i >> 10)^2

with ties going to the lower row. Beams are found for all eight columns,
because the diagnostic window shows them.

Each flagged eigenvalue gives one report, in ascending rank order (format
in :doc:`interface`). Reports enter a 16-entry FIFO that feeds the report
link. When the FIFO holds 16 reports the next one is dropped, even if the
oldest leaves in the same cycle (so ``rpt_ready`` stays out of the drop
decision). A dropped report is counted and flagged, and the Jacobi array
never waits.

The reset value of F, FLOOR_DEFAULT = 22, is twice the worst rounding
residue (11) that the model finds for noise-free rank-one matrices at
SWEEPS = 5.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - figure
     - rule
   * - vector_cycles
     - the longest gap between accepted vectors while the source holds
       ``chn_valid``, at most 9
   * - channel_cycles x ROT_UNITS
     - at most 8,800

A decomposition takes 12 + NTURNS x 44 cycles plus the tail. With
SWEEPS = 5 that is 35, 47, 70 and 140 turns for 4, 3, 2 and 1 units. The
shortest window is 256 x 4 / ROT_UNITS vectors (rounded up), and a shorter
programmed window is raised to it. The windows of all channels close in
one round, so the 24 decompositions must end within the shortest window's
length of rounds of 216 cycles. With the tail budgeted at 120 cycles:

.. list-table::
   :header-rows: 1

   * - ROT_UNITS
     - NTURNS
     - channel_cycles
     - channel_cycles x ROT_UNITS
     - 24 decompositions
     - shortest window
   * - 1
     - 140
     - 6,292
     - 6,292
     - 151,008
     - 1,024 x 216 = 221,184
   * - 2
     - 70
     - 3,212
     - 6,424
     - 77,088
     - 512 x 216 = 110,592
   * - 3
     - 47
     - 2,200
     - 6,600
     - 52,800
     - 342 x 216 = 73,872
   * - 4
     - 35
     - 1,672
     - 6,688
     - 40,128
     - 256 x 216 = 55,296

The first decomposition of a round also waits for the snapshot macros
(up to about 207 cycles, see Snapshot buffer), which the margin of at least
a quarter of the window covers. At four units the budget of 2,200 cycles a
channel is met with 528 cycles to spare.

The turn is short because the two write-back latencies that it contains
are four cycles each. A micro-rotation pipeline for 18 phase and 12 angle
micro-rotations at three a cycle would have made each 12 cycles and the
turn about 60. Because channel_cycles x ROT_UNITS is close to the total
number of rotations (168 at 6 sweeps) times the turn length whatever the
unit count, such a turn would have missed 8,800 at every ROT_UNITS.

Size
----

The planned size is about 110,000 standard cells, and ``ROT_UNITS`` is
the parameter that sets it. At the first synthesis one rotation unit gave
125,930 cells and two gave 182,760 (``runs/first_synthesis.rst``), so the
count nearest the plan is one unit, and that is the RTL's default. The
specification's limit on cells (220,000) is a ceiling for the synthesized
netlist, set on purpose at twice the planned size because synthesis
settings alone can move a count by half. It is not the planned size,
which the first-synthesis count in the README measures.

Floorplan
---------

The outline is square and is computed from the synthesized cell area, so
that standard cells fill 62% of the core after macros, halos and the
keep-out. With ROT_UNITS = 1 the cells (each flop counted at its scan
flop's area) take 1,973,421 um2, which needs 3,182,937 um2 at 62%. Macros,
their 5 um halos, the gaps between lane sandwiches and the monitor
keep-out take 1,297,354 um2. The core is therefore about 4.48 mm2, and
since its side (2,117 um) is larger than the 1,990 um that the macro
column needs, it is made square. The corners of the snapshot band beside
the macro rows, from the core's edges to the macros' halos and up to the
accumulator column, hold no cells: their tracks carry the snapshot
channels' and the loader's nets across the band, where 2,028 nets cross
its top edge against 2,184 tracks. The outline counts them as blocked, so
the die is 2,175.84 x 2,169.72 um (4.721 mm2) and the start stays at
62.4%. That outline was frozen at release 1.0: its die and core boxes
are now fixed settings in ``flow/config.tcl``, so a change of the cell
count no longer moves the outline, and ``flow/floorplan.tcl`` reports the
starting utilization against the fixed core.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - west corridor
     - x 15 to 100 um, beside the accumulator column
     - ingest; ``chn_*`` pins in beam order along the middle of the west
       edge, ``clk`` and ``rst_n`` at its centre
   * - accumulator column
     - x 100 to 803 um, from y 345 um up
     - four sandwiches, each an imaginary macro (mirrored), a lane channel
       and a real macro, 20 um apart; the channels are at least 120 um
       high because each carries both macros' buses
   * - snapshot band
     - y 15 to 325 um, two pairs of macros at x 100 and 1,114 um
     - lower macros mirrored, upper macros upright, a 70 um channel
       between them with the loader's capture flops
   * - loader gap and lane-write strip
     - x 884 to 1,114 um in the band; x 803 to 903 um beside the column
     - the loader's reads up to the Jacobi array; the lanes' snapshot
       writes
   * - Jacobi array
     - the rest of the core east of the strip
     - matrix store and rotation unit, south of the monitor keep-out
   * - east strip
     - 135 um wide along the east edge
     - excess test and report FIFO in the lower half by the ``rpt_*``
       pins; register port and registers in the upper half by the
       ``reg_*`` pins
   * - monitor keep-out
     - 150 um square at (1,400, 1,350) um plus a 10 um halo
     - nothing of the block on Metal1 to TopMetal1

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
straps over the memories (crossing their Metal4 supply pins) and TopMetal1
vertical straps, which are the block's supply pins. TopMetal2 is the
chip's. Spare clusters of one scan flop and one each of NOR2, NAND2,
NAND3, NOR3, XOR2, MUX2, INV, BUF and BUF4, then more gates in that order,
sit on a 140 um grid
over every standard-cell region, so that every cell lies within 150 um
(Manhattan) of one.

Two-unit derivative: Jacobi region
----------------------------------

The derivative's top keeps release 1.2's accumulator column, lane-write
strip, snapshot band and east strip, with their pin order. The Jacobi
region east of them holds the two rotation unit partitions, the matrix
store between them and the monitor keep-out. It is drawn first, and the
die follows from it.

- Each partition has its operand and result pins on its south edge (323
  of its 330 pins, 5 more on the west edge), and that edge faces the
  store. The upper unit (``gen_unit[1]``) is upright, and the lower unit
  (``gen_unit[0]``) is mirrored about the x axis, so its pin edge faces
  north. Mirroring about x keeps the partition's TopMetal1 straps at their
  x positions, and its origin lies on a whole strap pitch (1,149.12 um,
  19 x 60.48 um), so they fall on the top's strap positions.
- The loader's 550 registered reads rise from the loader gap through a
  channel of 231 um (about 960 tracks on Metal2 and Metal4) west of the
  lower unit. No partition covers it.
- The store band spans the region from the lane-write strip to the east
  strip, so the loader enters it from the west and the excess test reads
  the diagonal and V from the east.
- The monitor keep-out keeps its place, (1,400, 1,350) um with a 10 um
  halo. It lies inside the store band, outside both partitions, and the
  store's flops are kept out of it by the same blockage as in release 1.2.
- Every partition has a 10 um halo. The lower one has a 20 um channel
  below it for the top's nets around it. That channel and the strip below
  it down to the snapshot band hold no cells, because cells there reach the
  store band only around the partition. The upper one lies a halo below
  the core's top edge, since nothing needs a channel north of it: the first
  placement's global route put its only overflow in the 62 um strip between
  the keep-out and the upper partition, which now gains those 20 um.

The region was first drawn with a provisional partition of 1,300 x 600 um
(about 0.77 mm2 of core for its 40,342 synthesized cells and 447,085 um2,
plus scan and spares, at 62%). It is now drawn from the partition's
floorplan abstract, 1,420.80 x 589.68 um
(``flow/dual/jacobi_region.py --lef``).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west corridor
     - 14.88 to 100.00
     - 345.00 to 2,192.40
     - ingest and the channelizer pins, as in release 1.2
   * - accumulator column
     - 100.00 to 802.83
     - 345.00 to 1,980.76
     - four lane sandwiches, as in release 1.2
   * - lane-write strip
     - 802.83 to 902.83
     - 345.00 to 1,980.76
     - the lanes' snapshot writes
   * - snapshot band
     - 100.00 to 1,898.48
     - 15.00 to 322.56
     - four snapshot macros and their channel, as in release 1.2
   * - north-west corner
     - 100.00 to 902.83
     - 1,985.76 to 2,192.40
     - free, given to no region
   * - channel under unit 0
     - 1,139.12 to 2,735.04
     - 322.56 to 365.00
     - the top's nets around the lower partition, no cells
   * - loader channel
     - 902.83 to 1,134.00
     - 345.00 to 974.68
     - the loader's registered reads up from the loader gap
   * - rotation unit 0
     - 1,149.12 to 2,569.92
     - 375.00 to 964.68
     - partition, mirrored about the x axis, pin edge north
   * - matrix store band
     - 902.83 to 2,599.92
     - 974.68 to 1,582.72
     - matrix store, Jacobi control and the unit copies of its registers
   * - monitor keep-out
     - 1,390.00 to 1,560.00
     - 1,340.00 to 1,510.00
     - 150 um square and its 10 um halo
   * - west of unit 1
     - 902.83 to 1,134.00
     - 1,582.72 to 2,192.40
     - free, given to no region
   * - rotation unit 1
     - 1,149.12 to 2,569.92
     - 1,592.72 to 2,182.40
     - partition, upright, pin edge south
   * - east strip
     - 2,599.92 to 2,735.04
     - 15.12 to 2,192.40
     - excess test, report FIFO, register port, as in release 1.2

.. image:: images/ifd_dual_jacobi_region.svg
   :width: 70%

The table and the picture are generated by ``flow/dual/jacobi_region.py``
from the areas of the derivative's first synthesis
(``runs/first_synthesis_2.0.rst``).

Two-unit derivative: outline
----------------------------

The width is fixed by the drawing: the lower partition starts east of the
loader channel at 1,149.12 um, and with its halo, a channel and the 135 um
east strip the core reaches 2,735.04 um. The core keeps the one-unit product's
margins (14.88 um, 31 sites, and 15.12 um, 4 rows), so the die lies on
the site and row grid. The height is then chosen so that
the top's standard cells (1,586,772 um2 with scan flops) fill 62% of the
core after the macros, halos, sandwich gaps, keep-out, both partitions with
their halos, and the snapshot band's corners, which stay free of cells as
in release 1.2:

- cells at 62%: 2,559,310 um2;
- blocked: 3,354,953 um2;
- core 2,720.16 x 2,177.28 um, die 2,749.92 x 2,207.52 um (6.071 mm2,
  under the specification's 7 mm2), aspect 1.25;
- starting utilization 61.8%, and 63.0% with the 49,071 um2 of the
  channel under the lower partition also kept free of cells (Jacobi
  region, above).

An aspect of 1.25 is less square than the specification asks for. It
comes from the partition's long edge, which sets the width, while the
cell area sets the height.

The outline meets the target on average, but the store band holds the
Jacobi array's 878,100 um2 in 1,002,999 um2, which is 87.5% and more than a
region can be placed at. Its logic has no other room near both pin edges,
because the free area left over lies in the north-west corner above the
accumulator column (about 0.17 mm2), west of the upper unit (about 0.15 mm2)
and in the loader channel. A band that
holds the Jacobi logic at 62% is 852 um high, and that gives a die of
2,749.92 x 2,451.05 um (6.740 mm2) and a start of 49.1%, below the target.
The outline is therefore not frozen. It is judged at the first placement
with the partition's real outline, where the store's spread and the
channel congestion decide between the two. Note that the pin edges lie
628 um apart in the first outline and about 870 um apart in the second,
which the boundary budgets must cover for the farther element.

Two-unit derivative: power
--------------------------

The derivative draws at most 121 mW at its workload, of which at most
16.4 mW is the top's clock power, both at the typical corner with ``clk``
at 5.88 ns. These are the project's own goals (``power_mw`` and
``clock_power_mw`` in the derivative's sign-off configuration), beside the
one-unit product's 92 and 14.5 mW. The sign-off command counts each copy
of the rotation unit partition with the power of the partition's own run,
which measures the copy ``u_jacobi.gen_unit[0].u_unit`` in the
derivative's workload, so the total is the top's own cells plus twice that
figure. The clock power is that of the top's own tree and clock gates, and
each partition's tree and gate count in its own power.

The workload is the bench's workload run at two units. It closes one
window of 512 vectors on every channel, where the one-unit workload closes
one of 1,024, so it takes 172,134 cycles (1.012 ms) against 341,913 and
decomposes the same 24 channels in half the time:

- The lanes, the ingest, the snapshot buffer and the memories see the
  same vector stream at the same rate.
- Each unit's clock gate opens while the unit holds a pair or writes its
  last elements of V (``unit_enable``). That is 35.0% of the cycles for
  unit 0 and 34.5% for unit 1, against 34.9% for the one unit of release
  1.2. A channel's work is split between the two units (2 x 2,529 unit
  cycles against 4,993), but twice as many channels are decomposed in a
  millisecond, so each unit draws about the power of release 1.2's unit
  and the second unit adds all of it.
- The matrix store serves both units at once, so its reads, writes and
  row gates double. The Jacobi control keeps the pair registers and the
  early copies of each unit (276 flops against 152), on the free clock.
- Unit 0 also clocks while the excess test reads V, and unit 1's toggle
  rate is 0.984 of unit 0's. The partition's run, taken at unit 0,
  therefore counts unit 1 about 0.15 mW high, and the budget keeps that.

These activity figures were measured at four sweeps, and five sweeps
lengthen each decomposition by a quarter, so the budget is to be derived
again.

Each term of the top starts from release 1.2's sign-off power by unit and
cell class (88.10 mW in all). A unit whose RTL and surroundings are those
of release 1.2 is scaled by what the two workloads give on the RTL: the
toggle rate of its signals and the share of clock edges that its gates
pass. The store, the control, the snapshot buffer's loader and the clock
tree sit differently in the derivative's floorplan, so each of their
classes is scaled by the power estimate of the derivative's first
clock-tree layout against that of release 1.2's clock-tree stage, each
with its own workload. The partition is measured by the sign-off
command's power check on its routed layout. The derivation is recorded in
``runs/power_budget_2.0.rst``, and ``scripts/power_budget.py`` computes
the table from its inputs.

.. list-table::
   :header-rows: 1

   * - term
     - release 1.2 (mW)
     - derivative (mW)
     - scaled by
     - margin (mW)
   * - accumulator lanes, with their 8 memories
     - 50.52
     - 50.37
     - lane toggles 0.970 to 1.001, gates 0.993
     - 1.00
   * - ingest, accumulator control
     - 4.02
     - 4.00
     - toggles 0.993 and 0.999, gates 0.993 and 0.995
     - 0.08
   * - excess test, registers, register port, report FIFO, reset
       synchronizers
     - 0.65
     - 0.82
     - gates 1.99 to 3.46, toggles 1.05 to 2.87
     - 0.10
   * - snapshot buffer
     - 3.60
     - 4.07
     - clock-tree stage, its buffers 1.60 times
     - 0.40
   * - Jacobi control
     - 1.20
     - 2.27
     - clock-tree stage, flops 1.89 times
     - 0.25
   * - matrix store, result registers, buses to the partitions
     - 2.19
     - 10.89
     - clock-tree stage, buffers 9.0 and logic 5.8 times
     - 2.20
   * - top clock tree
     - 12.86
     - 15.26
     - clock-tree stage, 1.15 and 2.15 below the store's gates
     - 0.80
   * - top spare cells
     - 2.47
     - 2.17
     - clock-tree stage, 0.88
     - 0.30
   * - top
     - 77.50
     - 89.85
     -
     - 5.13
   * - rotation unit, each of two copies
     - 10.60
     - 12.15
     - measured on the partition's layout
     - 0.60
   * - total
     - 88.10
     - 114.16
     -
     - 6.33

The total with its margins is 120.49 mW, which gives the 121 mW goal. The
top's clock power is its tree and its clock gates (0.29 mW), 15.55 mW,
and with the tree's margin 16.35 mW, which gives the 16.4 mW goal. Release
1.2's column counts the unit's own gated tree (1.27 mW) with the unit, so
its top clock power is 13.03 mW of the 14.31 mW that it signed off.

Most of the growth is in the store. In release 1.2 the unit was placed
among the store's elements. In the derivative every element is read and
written over buses that run to the two partitions' pin edges, 608 um apart
in the first outline, and the clock-tree stage repairs them with about
10,000 more buffers than release 1.2's store has. Those buses carry both
units' traffic, so the store's buffers draw 9.0 times and its logic 5.8
times their release 1.2 figures. The tree grows with the die, whose upper
levels draw 1.30 times release 1.2's, and with the store's gates.

The rotation unit's 12.15 mW is 3.95 mW of flops (1,261, the pin
registers of the boundary among them), 3.64 mW of logic, 1.50 mW of
buffers and 1.17 mW of tree below its clock gate, most of which runs only
while the gate is open. What the gate leaves running is 1.23 mW of tree
from the partition's clock pin to the gate, the pin registers and the
spare flops, 0.65 mW of spare cells and the gate itself. Leakage is
0.007 mW. In release 1.2 the same unit drew 9.33 mW in its cells and
1.27 mW in the tree below its gate, and shared the rest of the tree and
the spare cells with the whole block.

The margins cover what the scaling does not see:

- The lanes and the other unchanged units get 2% for the new top's repair
  and the longer wires of a wider die.
- The store gets 20%, because its band holds the Jacobi logic at 91% in
  the first outline, and the outline is not frozen yet.
- The snapshot buffer and the control get 10%, and the tree 5%, for the
  same floorplan changes.
- The excess test and the registers get 0.1 mW, because their toggle
  counts are small and their gates pass few edges.
- The top's spare cells get up to release 1.2's 2.47 mW.
- Each partition gets 5% for its final layout.

The budget was derived at the typical corner only, and leaves out glitches,
as the sign-off command's power check does. Only the partition's figure is
measured. Every term of the top is an estimate until the top is routed and
the sign-off command's power check runs on it, and the clock-tree terms
rest on a first layout of the top that will change with its floorplan.
The respin changes only the wiring of spare cells, and its configuration
carries the same two goals.

Clock structure
---------------

``clk`` enters at the middle of the west edge and is balanced over the
whole block, with at most 8 loads on any net. Every register group that
loads only at times sits behind an ``ifd_clock_gate`` cell, which opens
only in the cycles in which the group can load. A group that would load
in every cycle, but whose value is read only in some cycles, loads only
in the cycles whose value is read later. The gated groups are these:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gate open
   * - ingest
     - pin stage data; each vector buffer; lane samples
     - a vector is taken; the buffer is written; a slot is valid
   * - accumulator lanes
     - each lane
     - from a valid slot until two cycles after its last write
   * - accumulator control
     - window counts and open flags; saturated flags
     - a vector starts or the block is disabled; the last slot of a
       vector is in the write stage
   * - snapshot buffer
     - write strip; running OR and final fields
     - a snapshot write; a write in the strip
   * - snapshot buffer
     - exponent and commit fields, channel records, load queue and
       loader; load entry
     - a final OR, a commit, a pop or a loader read; captured read data
   * - Jacobi array
     - each row of A and of V (at two units or more, each of its 8 bit
       groups on the row's enable); load beats
     - the row is written; a beat arrives
   * - rotation unit
     - the unit
     - the unit is enabled
   * - excess test
     - the test; rank stages; diagnostic window
     - a decomposition is done or under test; a column is done; the
       test finishes
   * - report FIFO
     - the FIFO; each entry
     - a report is pushed or held; the entry is written
   * - register block
     - configuration; access copy; read data; counters; diagnostic ranks
     - a configuration write; an access is taken; an access is
       performed; a write or a counted event; a DIAG_HEAD read

Every gate that holds registers with a reset is also open while the core
reset is asserted. The SRAMs' clock pins are taken from an earlier point of
the tree than the registers, because their clock-to-output delay (5.25 to
5.44 ns at the slow corner) leaves their read data about 1 ns to reach
its capture flop. Each memory's clock pins take a buffer of their own from
a tree net chosen to arrive 0.5 ns before the registers' mean latency at
the slow corner (0.2 ns at the fast corner). ``reg_clk`` enters at the east edge and clocks only the
register port and its synchronizers. In ``shift`` both clocks run at
40 ns, every clock gate is open through its test enable, and the 16 scan
chains shift: 15 chains of 946 or 947 flops (the spare flops included) on ``clk`` and one of 76
flops on ``reg_clk``.

Power grid
----------

The grid has three layers of metal:

- Metal1 rails along every standard-cell row, fed by via stacks from the
  TopMetal1 straps;
- TopMetal1 vertical straps, 2.2 um wide every 60.48 um for each net,
  which are the block's supply pins;
- Metal5 horizontal straps over each memory, crossing its Metal4 supply
  pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and tied to the TopMetal1
  straps above.

The plan also had Metal5 straps across the whole core. They ran parallel
to the Metal1 rails, so a rail met a strap only where the two overlapped,
and the grid generator could not join them in four variants
(``runs/metal5_straps.rst``). That was a fault of the plan, and the grid
is kept as built. The rails take their current straight from the TopMetal1
via stacks, so the core does not need the Metal5 layer for supply.

The chip's TopMetal2 straps cross the block every 200 um, VDD and VSS in
turn, and their crossings with the TopMetal1 straps are the block's supply
sources (:doc:`integration` gives the assumed layout). With these sources
the static drop of the built grid at the workload's power (102.1 mW at the
typical corner) is 0.120% on VDD and 0.119% on VSS, in the second whole
sign-off run (``runs/signoff_second.rst``), against the 3% that the
specification allows the block.

Spare cells and the respin
--------------------------

The respin is a metal-only change of the routed base revision. Its RTL is
the frozen RTL with two patches from ``eco/`` applied to a copy, one for
each change below, and its layout connects spare cells of the base
without adding, moving or resizing any instance. The base revision
provides these kept registers and nets, which synthesis keeps by name and
without buffers:

- in every rotation unit, ``rot_mag_q``, the two halves of its zero test
  (``rot_mag_high_zero``, ``rot_mag_low_zero``) and ``rot_skip_q``, which
  gates all writes of its rotation;
- in every lane, ``ovf_re_q`` and ``ovf_im_q``;
- in the register block, the reserved control bit ``CONTROL[4]``
  (``control_reserved[0]``), the reserved status bit ``STATUS[5]`` and the
  status clear-on-read strobe ``status_read_strobe``.

The revision field of CONFIG stays 0x01 in the respin, because the chip's
stepping register tells the two revisions apart (see :doc:`interface`).
With ``CONTROL[4]`` at 0 and no lane overflow, the respin behaves exactly
as the base revision.

Rotation skip
~~~~~~~~~~~~~

The rotation skip makes a rotation the identity when ``rot_mag_q`` is
below 2^13 (bits 25:13 zero) and ``CONTROL[4]`` is set. Because
``rot_mag_q`` carries the CORDIC gain K18, this is |a| below
2^13 / K18 = 4,975 in A units. The matrix's largest component lies in
[2^18, 2^19], so these are the upper 6 of its 19 significant bits. The
unit loads

    rot_skip_q = rot_mag_high_zero and (rot_mag_low_zero or skip_enable)

at its angle setup (turn offset 11). ``skip_enable`` is
``CONTROL[4]``, which runs from the register block through ``ifd`` and
``ifd_jacobi`` (port ``rot_skip_enable``) to every rotation unit. A skipped
rotation writes none of its elements, in either pass, to A or V, exactly as
a rotation with a = 0 does in the base. Because ``CONTROL[4]`` is sampled
once a rotation, a write to it during a decomposition acts from the next
angle setup on, and a rotation in flight keeps its decision.

A skipped rotation leaves its small off-diagonal element in place, which
changes the eigenvalues a little. The customer approves the skip against
false-alarm characterization, and until then firmware leaves
``CONTROL[4]`` at 0.

Overflow flag
~~~~~~~~~~~~~

``STATUS[5]`` is one flop (``status_overflow_q`` in ``ifd_regs``) on the
core clock. Its next state is

    status_overflow_q = not rst and (ovf or (status_overflow_q and not status_read_strobe))

where ovf is the OR of ``ovf_re_q`` and ``ovf_im_q`` of all four lanes.
A STATUS read returns the value before the read, like the other STATUS
flags, and an overflow in the cycle of that read keeps the flag set. A core
reset clears it, and a register reset leaves it as it is. Because
``ovf_*_q`` is 1 in the cycle after every saturated sum, the flag sets as
soon as a sum saturates, whereas ``STATUS[4]`` waits for the channel's
window to close.

Gate plan
~~~~~~~~~

Spare clusters hold NOR2 (two), NAND2, NAND3, NOR3, XOR2, MUX2, INV,
BUF and BUF4 cells and one scan flop, which is already on the core clock and a scan
chain, with its D input tied low and its reset tied high. Each change may
use at most 30 spare cells, the flop included. The plan uses these, with
ROT_UNITS = 1:

.. list-table::
   :header-rows: 1

   * - change
     - function
     - spare cells
     - count
   * - rotation skip
     - low-half zero OR ``CONTROL[4]``, which takes the place of
       ``rot_mag_low_zero`` at the zero-test AND of each unit
     - NAND2 of two INVs (or NOR2 and INV)
     - 3 per unit
   * - overflow flag
     - OR of the eight ``ovf_*_q``
     - NOR3, NOR3, NOR2 into NAND3
     - 4
   * -
     - hold term, flag and not strobe
     - INV, NOR2
     - 2
   * -
     - next state with the core reset
     - NOR2, NOR2
     - 2
   * -
     - flag register
     - scan flop, D tie lifted
     - 1
   * -
     - read: D of ``cross_rdata[5]`` ORed with strobe and flag
     - INV, NAND2, NAND2
     - 3

The rotation skip thus takes 3 cells and the overflow flag 12. While the
strobe is high the register block loads ``cross_rdata`` from the read
multiplexer, whose bit 5 is 0 for STATUS in the base, so the OR into its D
input gives exactly the RTL's read.

Long nets take spare BUF4 cells as repeaters on top of these counts. The rotation skip
buffers ``CONTROL[4]`` from the register block in the east strip to the
rotation unit. The overflow flag buffers the lanes' flags and their OR
from the accumulator column to the flag flop, and the strobe and the flag
between that flop and the register block. On the closure layout, with a
BUF4 in every cluster for these repeaters, the rotation skip took 4 spare
cells and the overflow flag 22 (10 of them BUF4), against the limit of 30
for each (run record Respin, section Gate count and spare-cell map).

The patched RTL elaborates and synthesizes with the base's script. With
both patches it gave 126,130 cells against the base's 125,954, one
register more, at four sweeps (run record Respin). That difference comes
from the synthesis mapping the datapath again, and not from the change
itself, which the layout makes with the cells above.

Rotation unit partition
-----------------------

In the two-unit derivative the rotation unit (``ifd_rotation_unit``) is
hardened once and placed twice, on either side of the matrix store. Its
operand and result pins lie on the south edge, so the instance over the
store is placed R0 and the one under it MX.

Boundary
~~~~~~~~

The unit has a boundary only where it is a partition, which is where
``ROT_UNITS`` is 2 or more. There every input is registered at the unit's
pin and every output leaves from a register, so that no path has logic on
both sides of the boundary. The reads of the working matrix and the
write-back still complete in one cycle, because the read data, operands,
results and write enables were already registered on both sides of the
store. In the one-unit product the unit is flattened into the one level
with the rest of the block, so there is no boundary, and the unit takes its
controls as release 1.2 does.

The unit reads ``ROT_UNITS`` from the same define as the top, with the same
default of 1, rather than from a parameter, because sign-off takes a
hardened block's RTL as instantiated with no parameter override. The
partition's design description and its synthesis define ``ROT_UNITS`` as 2.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - sent from, at two units or more
     - registered in the unit
   * - ``read_data_x``, ``read_data_y``
     - in
     - the store's read multiplexers, selected by registers
     - ``operand_x_q``, ``operand_y_q``, ``operand_v_q``, ``diagonal_q``
   * - ``turn_offset``
     - in
     - ``offset_next_q``, one copy for each unit
     - ``turn_offset_q``
   * - ``turn_active``
     - in
     - ``turn_active_next_q``, one copy for each unit
     - ``turn_active_q``
   * - ``unit_enable``
     - in
     - ``unit_enable_next_q``, one copy for each unit
     - ``unit_enable_q``
   * - ``issue_valid``, ``issue_tag``
     - in
     - ``issue_valid_next_q``, ``issue_tag_next_q``, one copy for each unit
     - ``issue_valid_q``, ``issue_tag_q``
   * - ``skip_enable``
     - in
     - ``CONTROL[4]``, a register of the register file
     - not registered (below)
   * - ``rst``, ``scan_en``
     - in
     - the core reset synchronizer, the ``scan_en`` pin
     - not registered (below)
   * - ``scan_in``
     - in
     - the previous scan flop of the top's chain
     - the first scan flop of each of the unit's two chains
   * - ``operand_x``, ``operand_y``
     - out
     - ``operand_x_q``, ``operand_y_q``
     - \-
   * - ``write_enable``, ``write_tag``, ``write_x``, ``write_y``
     - out
     - ``write_valid_q``, ``write_tag_q``, ``result_x_q``, ``result_y_q``
     - \-
   * - ``scan_out``
     - out
     - the last scan flop of each chain
     - \-

The pin registers run on the free clock, since they must follow the
control while the unit's own clock is stopped, and the reset clears every
one of them. The unit decodes its offset, samples ``turn_active`` and gates
``issue_valid`` with the skip flag from these registers, so the logic
behind them is that of the one-unit product. The 20 pin registers bring
the partition's synthesis to 40,427 cells and 1,261 registers (447,722 um2,
against 40,439 cells and 1,241 registers without them, ``make unit-synth``
at 41327d8), which the outline below holds at about 61.9%.

The Jacobi control therefore sends these controls one cycle early. Its
registers for them load the state that the array will have two cycles
later, in the same way as the read selects already load the next cycle's
addresses. Each unit has its own copy, so that the layout can place the
copy beside its unit and only one path from register to register crosses
the distance. Where that state depends on the excess test, which is the
case for unit 0's clock enable while the excess test reads V, the excess
test supplies its read enable two cycles ahead and ``test_done`` one cycle
ahead. Both are computed from its own registers through its clock gate's
enable, and the one-unit product reads neither.

We first built the boundary for every unit count. On the one-unit layout
routed repair then ended at -0.040 ns, where release 1.2 ends at
+0.033 ns, and the one-unit synthesis could no longer be proved equal to
release 1.2's RTL: the proof was undecided after 1,873 s, with 19
registers left without a partner, because ``turn_active``,
``unit_enable`` and the excess test's look-ahead had been combinational
(run record "Partition boundary on the one-unit layout"). The one-unit
product has no boundary to protect, so the pin registers cost it slack and
its proof and bought it nothing. They are built only at two units or
more, and the one-unit synthesis at cba18ab is the netlist of b727782,
byte for byte.

Store reads at two units
^^^^^^^^^^^^^^^^^^^^^^^^

At two units the store takes about twice the area of the band between the
partitions, and placement spreads it bit by bit: the real bits of the 128
elements lie mostly east and the imaginary bits west, out into the loader
channel. A read select of one port drives a gate in every bit of 16
elements, 384 gates across the whole store, and the gated clock of a row
reaches every bit of its eight elements. Both therefore span the store.
At two units or more the store is split into 8 groups of 6 element bits
(bits 6g to 6g + 5), and each group has its own copy of every read select
register and its own pair of row clock gates:

- The Jacobi control holds 8 copies of ``row_x_q``, ``column_x_q``,
  ``row_y_q`` and ``column_y_q`` for each unit. Copy 0 is the register
  itself, and every copy loads from the same next address in the same
  cycles, so the copies always hold the same value. Each copy drives 48
  gates of its group.
- Each row of A and of V has 8 gates on the same enable. Group 0 uses the
  row's own gate, and the group's flops of every element of that row take
  their clock from the group's gate.

Neither changes what is read or written in any cycle, and the bench at two
and four units runs against the same model. The one-unit product has one
group, and its synthesis is the release 1.3 netlist byte for byte.

Reset, scan enable and skip enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst`` goes straight to an OR with ``unit_enable_q`` ahead of the unit's
clock gate, and to the synchronous reset of the pin registers and of the
unit's control flops. A registered copy would run the unit's clock one
cycle late. With the direct path the gated clock runs in exactly the
cycles in which ``rst`` is asserted, including a reset of one cycle and a
reset that arrives while the unit's clock is stopped. The pin registers
are cleared in the same cycles as the control's registers that feed them,
so the first enable after a reset comes in the same cycle as in the
one-unit product, whose control ORs ``rst`` into the enable itself.

``rst`` therefore has one ``clk`` period, less the uncertainty, from the
core reset synchronizer at the top to the clock gate's enable in the
farther instance, which the port budgets below split at the pin. It is a
path from a register of the top to the gate inside the partition, so the
flat timing across the hierarchy checks it in both instances.

``scan_en`` feeds the clock gate's test enable and the scan multiplexers.
The constraints hold it constant in each mode (0 in ``func``, 1 in
``shift``), so no mode times it. At a change of mode it must settle at
every gate and scan multiplexer of both instances within one 40 ns shift
cycle, as it must at the top.

Nothing reads ``skip_enable`` in the base revision. The respin's rotation
skip takes it through two spare repeaters and two gates into ``rot_skip_q``, so it is a path from
``CONTROL[4]`` to a register with almost all of its cycle outside the
unit, and it takes the controls' budget.

Outline
~~~~~~~

The outline is computed from the partition's own synthesis (40,439 cells,
1,241 registers, 446,649 um2). With every flop counted at its scan twin the
cells take 464,846 um2, and the spare clusters (2.5% of the instances) add
about 15,800 um2. The south edge holds 323 pins at 4.2 um, which needs
1,356 um plus 8 um at each end. The die width is then rounded up to a whole
number of strap pitches plus 29.76 um, and the core height gives 62% at
that width:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,420.80 x 589.68 um (0.838 mm2)
   * - core
     - 1,391.04 x 559.44 um, 14.88 um and 15.12 um inside the die
   * - starting utilization
     - 61.8%
   * - pins
     - 323 on the south edge (Metal2), 5 scan pins on the west edge (Metal3)

The pins along the south edge run from west to east as ``read_data_x``,
``operand_x``, ``write_x`` (each lowest bit first), the controls with
``clk`` in their middle, then ``write_y``, ``operand_y`` and
``read_data_y``. Each 48-bit bus stays together, and each matrix side keeps
its read data beside its operand copy and write value.

The supply pins are the TopMetal1 straps, 2.2 um wide every 60.48 um for
each net, with VSS centered at 30.00 um plus a multiple of the pitch from
the die's lower-left corner and VDD 30.24 um east of it, as at the top.
An instance at an x that is a multiple of the pitch lines up with the top's
straps, and so does an MX instance, because mirroring about the horizontal
axis keeps every x. The die width (23 pitches plus 29.76 um) also lets an
instance mirrored about its vertical axis line up after a shift of half a
pitch. The partition has no Metal5 straps, since Metal5 runs parallel to
the rails, and its signals use Metal1 to Metal5.

Port budgets
~~~~~~~~~~~~

One set of input and output delays serves both instances, so it is set for
the instance farther from the store's registers. The budgets count from the
mean clock arrival at the registers. The figures below come from the
partition's first layout at 5.88 ns:

- A register's clock-to-output is 0.43 ns at the slow corner and 0.19 ns at
  the fast corner (``sg13g2_sdfrbpq_2``).
- The farther instance's pin edge lies about 500 um beyond the nearer one's,
  across a store of about 1.03 mm2, so a signal from the far side of the
  store travels up to about 1,000 um. Repeated wire costs about 0.2 ns per
  300 um, or 0.67 ns.
- Of the 5.88 ns period, 0.2 ns is uncertainty, which leaves 5.68 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - input (min, max)
     - output (min, max)
     - reason
   * - store data and Jacobi controls
     - 0.1, 3.6 ns
     - 0.0, 3.6 ns
     - registered at the pin inside, register, 0.67 ns of wire and the
       store's logic outside
   * - ``rst``
     - 0.1, 2.5 ns
     -
     - reaches every register through its own buffer tree
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 0.0, 1.47 ns (``func``), 10.0 ns (``shift``)
     - the same
     - a quarter of the period, as for the top's chains

With 3.6 ns outside, the top's path to an input pin spends 0.43 ns in its
register and 0.67 ns in wire, which leaves 2.5 ns for the store's read
multiplexer. We keep 0.5 ns of that as the margin at the slow corner, so the
multiplexer must fit in 2.0 ns. The partition keeps 2.08 ns from pin to
register, which covers its port buffer (0.13 to 0.24 ns) and setup. Outputs
are split the same way.

The minimum input delay of 0.1 ns is the fast corner's clock-to-output of
0.19 ns, less 5% early derate, with 0.08 ns left for the clock skew between
the top's and the partition's registers. The output minimum of 0.0 ns leaves
hold at the top's capture registers to the top.

``rst`` is the output of the top's core reset synchronizer and reaches
all 1,325 flops of the partition, spares included. It cannot be registered
at the pin without a buffer tree of the same size behind the register, so
it has a shorter outside budget. That leaves 3.18 ns for the tree inside.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case
analysis, so it sets no timed path. It still gets the scan ports' budget,
so that its buffer tree inside the partition is sized like theirs.

Clock and scan
~~~~~~~~~~~~~~

The clock tree is balanced over the whole partition with a skew bound of
0.1 ns and a fanout of 8. The top's tree drives each instance's ``clk`` pin
early by the partition's insertion delay, which is 0.91 to 0.95 ns over the
tree's leaves at the clock stage. The partition holds two scan chains,
stitched by location after global placement, one over each half
(``scan_in[i]`` to ``scan_out[i]``). The top stitches them into its own
chains.

Grid, spares and respin
~~~~~~~~~~~~~~~~~~~~~~~

The partition's static drop limit is 1.5% on each rail, half of the
specification's 3%, because its drop adds to the top's. Its TopMetal1
straps are fed only where the chip's TopMetal2 straps cross them. The
partition is judged with those straps at y = 100 um (VDD) and 200 um
(VSS) in its own frame, each every 200 um, so each VSS strap has two feed
points, the fewest that a 200 um grid gives over straps 560 um long.

The partition holds its own spare clusters, because a metal change inside
it can use no cell of the top. They are placed on the same grid and with
the same mix as the one-unit block's, and must make up at least 2% of the
partition's instances, with every standard cell within 150 um of a
cluster's centre.

The respin's rotation skip is made inside the partition, from ``skip_enable``
and the unit's two zero tests, with the gates of the one-unit respin
(two inverters and a NAND2) and a spare repeater for each 600 um of the
wire from the pin, since the pin edge lies about 1,000 um from the skip
logic. The overflow flag is the top's.
