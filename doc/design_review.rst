Design review
=============

The plan was read against the requirements alone before design work. Each
reading worked concrete cases through the plan (area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards), recomputed its
budgets, and kept only faults that a failing case showed. The first
reading found R1 to R11, and a second reading of the fixed plan S1 to S4.
The change of the rotation arithmetic in the specification was read the
same way (A1 to A8), as were the first full pass (P1 to P3), the plan
of release 1.1 (Q1 to Q5), the plan of release 1.2 (G1 to G5) and the plan of release 2.0 (H1 to H5). Every fault's fix went into the specification,
and each row names the test or run that covers it.

A row whose test does not exist yet, or does not pass yet, is marked
open. The bench runs named below pass in ``signoff run --only
lock,design,bench`` on the RTL with ROT_UNITS = 1. Runs named "at 2 and 4
units" are the same bench runs on the RTL with ROT_UNITS set to 2 and 4,
against cases that the model makes for each count (verification notes,
section Runs at two and four units).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With pairs (0,1), (2,3), (4,5), (6,7) in one step, a_02 lies in the
       rows of one unit and the columns of another; both read it at the
       start of the step and the later write wins, so 48 of 64 elements
       lose a rotation.
     - high
     - Each turn has a row pass and then a column pass, with a barrier
       between them (Jacobi array, Pair order and turns).
     - bench runs ``workload``, ``zero_offdiag``, ``single_carrier``,
       ``saturation``, ``high_k`` and six more at 2 and 4 units against the
       bit-exact model (all pass at commit 6ec5ccc; a store whose column
       pass reads other units' rows as they were before the row pass fails
       10 of 11 runs at both counts); ``model/convergence.py`` against
       double precision
   * - R2
     - Four pairs a step on three units took two turns a step, so
       channel_cycles x 3 reached 10,836 to 12,936 against 8,800.
     - high
     - One pair list across steps and sweeps, each turn taking up to
       ROT_UNITS pairs that share no index.
     - cycle table of ``model/convergence.py``; bench figures
       ``channel_cycles`` (6,225 at 5 sweeps) and ``rotation_units`` (1),
       from ``signoff run signoff/ifd.toml --only lock,design,bench`` at
       e43eba7
   * - R3
     - Three vectoring micro-rotations a cycle need 7.8 ns against 5.1 ns
       at the slow corner, and 6 sweeps at 50 cycles a turn came to 2,212
       cycles.
     - high
     - Two phase micro-rotations a cycle, one double angle micro-rotation
       a cycle, rotations applied by multiplication, a 44-cycle turn.
     - bench figure ``channel_cycles`` against the goal; placed timing
       in ``runs/placement.rst`` (the rotation unit meets 6.45 ns after
       repair); routed timing in the release 1.0 sign-off run, +0.036 ns
       worst setup slack at the slow corner (``runs/release_1.0.rst``)
   * - R4
     - V's write-back of one rotation overlapped the next rotation's
       vectoring, which reloaded the magnitude, so a skipped rotation left
       V rotated and A not.
     - high
     - ``rot_skip_q`` is decided once a rotation and carried with every
       issued element of that rotation, in both passes and for V.
     - bench run ``zero_offdiag``; the respin's bench run
       ``zero_offdiag,rotation_skip`` on the patched RTL (``runs/respin.rst``)
   * - R5
     - All beams at magnitude 2,000 with a 4,096-vector window clip nearly
       every sum; the largest eigenvalue of the clipped matrix is 9.93
       times the clip level and wrapped with 3 bits of headroom.
     - high
     - Four bits of headroom and saturating rotation arithmetic.
     - bench run ``saturation``
   * - R6
     - At 4,096 vectors a beam above -12 dBFS rms saturates, and a -10 dBFS
       carrier gave false reports.
     - medium
     - The input range is stated for each window length; each snapshot
       carries a saturated bit; the overflow registers ignore the product
       written alone at a window's first vector.
     - bench run ``saturation``
   * - R7
     - A register reset cleared the held address and data while the core
       sampled them; a stale acknowledge returned old read data; a core
       reset during ``reg_ack`` repeated a clear-on-read.
     - medium
     - Holding registers without reset, loaded only at a capture; the
       capture waits for the acknowledge level to fall; each reset clears
       only its own side (with the corrections of S2 and S3).
     - bench runs ``core_reset``, ``reg_reset`` and ``reset_edges``
   * - R8
     - One strong carrier, K = 1: the floor clamped to 1 LSB and rounding
       residue of 4 LSB was reported in every window.
     - medium
     - floor = max(smallest eigenvalue, F), F programmable with a default
       from the model's worst rounding residue.
     - bench run ``single_carrier``
   * - R9
     - About 560 snapshot nets had 166 vertical tracks in a 37 um gap.
     - high
     - A 230 um loader gap and a 100 um lane-write strip.
     - global route with no overflow on any layer, with usage by layer
       and the first overflow of a trial with 10% of the tracks held back
       (``runs/routing.rst``, section Congestion map; the record gives
       the map as a table, and no picture of it is committed); detailed
       routing with no violation in the release 1.0 sign-off run
   * - R10
     - The Jacobi region held 66% of the cells in 51% of the free area.
     - high
     - Each region sized from its own estimate at 62%.
     - region utilization from ``scripts/check_floorplan.py``, in
       ``runs/placement.rst`` (Jacobi array 67.0%, lane channels 67.6 to
       73.0%)
   * - R11
     - The monitor keep-out sat 20 to 25 um from the centre of the matrix
       store.
     - medium
     - The store is centred about 350 um south of the keep-out.
     - keep-out check of ``scripts/check_floorplan.py`` and the placed
       picture

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The respin tested the upper 6 bits of a 24-bit magnitude, which are
       headroom: a12 = 120,000 with diagonals of 300,000 and 100,000 had
       its only useful rotation skipped, and a false report followed.
     - high
     - The skip tests the upper 6 of the 19 significant magnitude bits.
       The base keeps the zero test of ``rot_mag_q`` as two nets (bits
       25:13 and 12:0), and the respin ORs the control bit into the low one.
     - the respin's bench run ``zero_offdiag,rotation_skip``, which holds
       that matrix (``runs/respin.rst``)
   * - S2
     - The core wrote K, acknowledged, and was reset before ``reg_ack``
       rose; the stale level then acknowledged during the reset, or a
       short reset let the core perform the access again.
     - high
     - A core reset keeps the acknowledge level while the request level
       is high; a core-ready level crosses to the register domain, which
       gives no acknowledge while the core is in reset.
     - bench run ``reset_edges``
   * - S3
     - A short register reset during ``reg_ack`` made the block capture
       the same access again and hand its acknowledge to the next one.
     - high
     - A served flag without reset, set at a capture and cleared only
       while ``reg_req`` is low; no capture while it is set.
     - bench runs ``reg_reset`` and ``reset_edges``
   * - S4
     - An overflow on the last write before a pause left ``ovf_re_q`` at 1
       behind a stopped lane clock, so the respin's sticky flag would set
       again after every clearing read.
     - medium
     - ``ovf_*_q`` load 0 in every cycle whose slot writes no sum, and the
       lane clock runs two cycles past the last write.
     - assertion ``overflow_with_write`` in ``ifd_acc_lane``, exercised by
       the bench run ``saturation`` (seen to fail when an overflow register
       was made sticky)

Review of the rotation change
-----------------------------

The specification replaced the plan's micro-rotation pipelines by
multiplication with coefficients that CORDIC generators make, and changed
the register handshake for resets. Both changes were reviewed in the same
way before the RTL was trusted.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Beams 4 to 7 dead: the skipped rotation (0,7) of turn 0 had its last
       V write at offset 12 enabled by turn 1's skip flag, loaded at offset
       11, and V[7][7] became (-719,856, -4,132,064).
     - high
     - Each issued element carries the skip flag sampled at issue to its
       write-back.
     - bench run ``zero_offdiag``, whose channels include dead beams
   * - A2
     - One unit's twelve 24x20 products synthesized to 27,206 cells at
       6.45 ns, so four units need about 200,000 cells in all, past what
       sign-off handles on this machine.
     - high
     - ROT_UNITS is set from the first synthesis (the count nearest
       110,000). Micro-rotation application was not taken back: a turn of
       micro-rotation pipelines is about 60 cycles, and channel_cycles x
       ROT_UNITS is about 168 turns' worth at any unit count, so it misses
       8,800 for every ROT_UNITS.
     - ``runs/first_synthesis.rst`` (ROT_UNITS = 1, 125,930 cells)
   * - A3
     - A 4,096-vector window with one carrier of amplitude 421: the largest
       eigenvalue was 119.5 below the reference at 6 sweeps (tolerance
       118.7), and 143.5 below at 10, because floor shifts in the
       generators and 20-bit coefficients shrank ``|v|`` by 6.6e-7 a rotation.
     - medium
     - Rounded shifts in both generators and 22-bit coefficients (error
       -1.5 at 6 sweeps in the same case).
     - ``model/convergence.py`` (worst 0.317 of the tolerance at 5 sweeps
       over 1 to 4 units, ``python3 model/convergence.py`` at e43eba7)
   * - A4
     - ROT_UNITS = 3 and WINDOW left at 256 after reset: 24 decompositions
       of at least 2,519 cycles overran channels 22 and 23 every window.
     - medium
     - WINDOW resets to the minimum for the unit count.
     - bench run ``registers``
   * - A5
     - The two-step phase vectoring, the double angle step and the
       one-stage products had 0.04, 0.02 and 0.008 ns of estimated slack
       before OCV.
     - medium
     - Timed from placement first; the products split into two stages if
       placement misses (turn of 46 cycles).
     - ``runs/placement.rst`` (the products and vectoring stages meet
       after placement; the worst paths are SRAM reads); routed timing
       in the release 1.0 sign-off run, +0.036 ns worst setup slack at the
       slow corner (``runs/release_1.0.rst``)
   * - A6
     - A core reset of two cycles or more after the core performed an access
       reset the request synchronizer, cleared the kept acknowledge and
       repeated the access; a served flag that changes only outside reset
       could hang the port after a random power-up.
     - low
     - The specification lists the reset-free flops and their rules, and
       the power-up order of the two resets.
     - bench runs ``reset_edges`` and ``reg_reset``
   * - A7
     - A repeated tag closed channel 5's window 100 rounds early, during the
       decompositions, and its closing writes stalled a load that the
       static schedule did not wait for.
     - low
     - The first turn starts after the last load write.
     - bench runs ``tag_errors`` and ``overrun``
   * - A8
     - The FLOOR reset value was given nowhere, and the respin's threshold
       did not allow for the CORDIC gain in ``rot_mag_q``.
     - low
     - The model gives FLOOR_DEFAULT; the respin threshold is stated in A
       units.
     - ``doc/model.rst`` (22); the respin's bench run
       ``zero_offdiag,rotation_skip``, with rotations on both sides of the
       threshold (``runs/respin.rst``)

Reading of the first full pass
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan's Metal5 straps across the whole core ran parallel to the
       Metal1 rails, so a rail met a strap only where the two overlapped,
       and the grid generator could not join them in four variants.
     - medium
     - The grid as built: Metal1 rails fed by via stacks from the
       TopMetal1 straps, and Metal5 straps only over the memories' Metal4
       supply pins (specification, section Power grid).
     - sign-off grid and IR drop checks, 0.120% static drop on VDD in the
       second whole run (``runs/signoff_second.rst``)
   * - P2
     - R1's failing case needs two or more rotation units in one turn,
       but every bench run was at ROT_UNITS = 1, so the race that R1 names
       was never simulated. A store whose column pass reads other units'
       rows as they were before the row pass passes all twelve runs at
       one unit.
     - medium
     - Bench runs on the RTL at ROT_UNITS = 2 and 4 against cases made by
       the model for each count.
     - the runs at 2 and 4 units: at commit 6ec5ccc 22 of 22 passed, and
       10 of 11 failed at each count on that store; with ``overrun_race``
       and ``spread_carriers`` added, 26 of 26 pass at e43eba7
       (``tools/bench/units.sh 2`` and ``4``)
   * - P3
     - Placement timed the memories' reads with ideal clocks, so it
       repaired against a tree without the lead that the clock stage gives
       the memories, and ended at -0.043 ns on the reads that the routed
       design meets with room.
     - low
     - The ideal clock carries the memories' lead (``macro_clock_lead``)
       at their clock pins during placement (``flow/place.tcl``, section
       MEMORY CLOCK LEAD).
     - the placement stage's own timing, +0.234 ns worst setup slack after
       repair, in the layout run recorded in ``runs/signoff_third.rst``

Reading of the release 1.1 plan
-------------------------------

Release 1.1 recovers power and area with the same function, clocks,
limits and outline. Its plan was read against the requirements, release
1.0's scripts and its release run's power and stage reports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The floorplan solved the core from the synthesized cell area, with
       36 um2 of headroom under the outline goal. Three duplicated scan
       flops widened the die to 2,176.32 um (4,722,005 um2), and fewer
       cells would shrink the outline that the chip holds.
     - high
     - The die and core boxes of release 1.0 are fixed settings of the
       floorplan; the starting utilization is reported against them.
     - ``make check`` holds both boxes to the settings (seen to fail on a
       core box one row lower); goal ``die_area_um2``
   * - Q2
     - Spare flops were counted as a saving. A gated spare flop is skipped
       by the ECO script, which takes only a spare reached from ``clk``
       through buffers, so the overflow flag finds no flop and ``make eco``
       stops.
     - high
     - Spare flops stay on ungated ``clk`` leaves and out of the savings.
     - ``make eco`` and ``eco-check`` in CI, on every landing
   * - Q3
     - Gating the registers' counters edits the trailing context of the
       overflow flag's patch, which then fails to apply with no fuzz, and
       ``make eco`` stops.
     - high
     - A change to a patch's context rebases the patch in the same
       commit, keeping the nets that the ECO script finds.
     - ``make eco`` and ``eco-equiv`` in CI, on every landing
   * - Q4
     - "No stage ends negative" cannot be met as written: detailed routing
       ends at -0.408 ns in release 1.0 and the routed repair step closes
       it, and only placement was checked.
     - medium
     - Placement and the clock stage end with non-negative setup slack and
       the stage check covers both; routing's remainder is closed by the
       scripted routed repair, which the route check holds.
     - ``make stage-check`` (placement, clock stage) and ``make
       route-check``; placement open (``placed_setup``)
   * - Q5
     - Targets of 90 mW and 14 mW lay at or past what the named fixes
       reach: gating every holding register on an ungated leaf gives
       100.1 - 9.4 = 90.7 mW and 16.5 - 2.2 = 14.3 mW before the gates'
       own draw.
     - medium
     - 92 mW and 14.5 mW, with gates on registers whose loaded value goes
       unused and on the tree's fanout-1 chains named, and each fix's
       ceiling computed first.
     - goals ``power_mw`` and ``clock_power_mw`` in both sign-off
       configurations; met in the release 1.1 run, 79.1 and 11.3 mW in
       both revisions

Reading of the release 1.2 plan
-------------------------------

Release 1.2 closes the same block at 5.88 ns (170 MHz) with the function,
limits, outline and respin of release 1.1. The plan was read against the
requirements, the locked limits, release 1.1's records, SDC and flow
settings, the RTL and the memories' Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A memory lead of about 0.5 ns does not carry the reads at 5.88 ns.
       The 2P read is 5.294 ns at its load and 5.559 ns derated; with the
       capture register's setup, the uncertainty and the wire it needs
       6.109 ns. Release 1.1's memories lead their capture registers by
       0.16 to 0.39 ns, derates included, and no repair shortens a path
       that is the macro itself.
     - high
     - Each memory's lead is set against its own capture registers,
       derates included, at 0.75 ns: its tap is chosen from the tree
       before any gate, and where no tap reaches the lead the capture
       registers take their clock through buffers of their own.
       Placement models the lead as an ideal latency of -0.75 ns at the
       memories' clock pins, and the write side keeps about 3.3 ns of
       logic.
     - the clock report's ``memory lead`` lines, held to 0.7 ns by ``make
       stage-check`` (clock stage) and ``make route-check`` (final stage);
       the read paths in ``runs/speed_grade.rst``
   * - G2
     - Registering ``rpt_ready`` breaks the report link: it selects the
       load of the head's 64 bits and ``rpt_valid``, so a registered ready
       loads the next report one edge late and presents a taken report
       twice. The path failed by 0.021 ns at 6.45 ns in one release 1.1
       trial and has about 1.6 ns at 5.88 ns.
     - medium
     - ``rpt_ready`` stays unregistered. The next head, the count and the
       pointers are worked out for a head taken and a head held before it
       arrives, so that it only selects between them, and the store's
       clock gates no longer wait for it.
     - the locked bench (``backpressure``, ``high_k``); ``slack from
       rpt_ready`` in the placement, clock stage and final logs, printed
       by ``make stage-check`` and ``make route-check``
   * - G3
     - Settings derived from the core period stay at 6.45 ns: the
       crossings' ``set_max_delay 6.45`` is one core period, and the scan
       ports' 1.62 ns is a quarter of it, in both SDC files and both
       sign-off configurations. Cutting one without the other fails
       sign-off's sdc check.
     - medium
     - The crossings' bound is 5.88 ns in both SDC files, and the scan
       ports' functional budget 1.47 ns in the functional SDC and both
       configurations, in one commit.
     - sign-off's sdc and constrained checks in the release 1.2 run
   * - G4
     - The bench and the power check read the period from the design
       description, which says 6.45 ns, and the power estimate stops on any
       period but 6.45 ns.
     - medium
     - The design description, the power estimate and the workload run of
       the estimate take 5.88 ns.
     - sign-off's power check and ``make power-estimate`` at 5.88 ns
   * - G5
     - A 5% area growth at synthesis breaks the starting utilization: the
       core is fixed, release 1.1 starts at 62.4%, and the floorplan check
       holds 62% +/- 2, so about 50,600 um2 of new logic is the most that
       fits.
     - medium
     - Growth at synthesis is bounded by the starting utilization, and the
       routed area by 1.05 of release 1.1's, which ``make area-check``
       holds.
     - ``make check`` (starting utilization) and ``make area-check`` in
       the release 1.2 run

Reading of the release 2.0 plan
-------------------------------

Release 2.0 adds the two-unit derivative ``ifd_dual`` beside the one-unit
product, with the rotation unit hardened once and placed twice. The plan
was read against the requirements, release 1.2's records, RTL, bench,
respin patches and area by unit, and the kit's Liberty and technology LEF.
Rows whose test or run has not passed yet are marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Budgets split from release 1.2's arrival times leave no margin, and
       one budget serves two instances placed differently: the
       control-to-unit class has +0.089 ns at 5.88 ns, ``turn_offset`` is
       one register for two pin edges about 500 um apart, so the nearer
       unit gets -0.08 ns and the farther -0.24 ns before the partition's
       port buffer, and arrival times give no minimum for hold.
     - high
     - Every partition input is registered at its pin and every output
       leaves from a register. The Jacobi control produces the offset,
       the issue and the enables a cycle early, with a copy for each unit
       beside it. One set of budgets serves both instances, set for the
       farther one with a stated margin at the slow corner and a minimum
       at the fast corner.
     - the boundary is built where there is one, at two units and more
       (cba18ab), and the one-unit product keeps release 1.2's netlist,
       EQUIVALENT to its RTL; the budgets are in the specification. The
       flat timing script gives each instance's slack at every corner
       (``runs/top_layout_2.0.rst``): every class passes, the tightest
       being the read paths into the partitions at +0.021 and +0.025 ns at
       the slow corner (1512e31). A first RTL that registered the boundary at one unit
       too missed the one-unit layout's routed setup by 0.040 ns
       (``runs/boundary_one_unit.rst``)
   * - H2
     - The bench reads cases made for one unit and fails every case whose
       unit count differs from the block's, so at two units ten of twelve
       runs fail in sign-off.
     - high
     - A bench define names the case folder (``tests/cases/units_2`` for
       ``ifd_dual``), with the default unchanged, and the one-unit runs
       are shown unchanged.
     - sign-off's bench, coverage and mutants of ``ifd_dual`` passed at
       81ec31c and 4 sweeps (12 of 12 runs, ``channel_cycles`` 2,529,
       mutants 28 of 30 and 20 of 20), and the one-unit runs are
       unchanged (verification notes); at e43eba7 its bench passes 16 of
       16 items with ``channel_cycles`` 3,145; gate simulation of
       ``ifd_dual`` is open
   * - H3
     - The derivative changes RTL that the one-unit product shares: the
       partition's ports and the ``ROT_UNITS`` define, with which the
       one-unit respin's rotation-skip patch no longer applies.
     - high
     - One RTL for both products. Each shared change keeps the one-unit
       function, and the one-unit patches are rebased in the same commit.
     - ``make equiv-1.2`` (the one-unit synthesis against release 1.2's
       RTL), EQUIVALENT on the partition's ports and the define (2c27983),
       in CI; the one-unit product's sign-off at the release 2.0 commit is
       open
   * - H4
     - Metal1, Metal3 and Metal5 run horizontally and TopMetal1
       vertically, so the partition's Metal5 straps would run parallel to
       its rails, and TopMetal1 straps in the partition would meet the
       top's only where they coincide.
     - medium
     - The partition keeps release 1.2's grid, its TopMetal1 straps lie on
       the top's strap positions and are its supply pins, a mirrored
       instance is shifted by half a pitch, the top's straps stop at the
       partition's edges, and the chip's TopMetal2 crossings feed the
       partition's straps.
     - sign-off's grid passes at the partition (with its drop of 0.049%
       and 0.056%, ``runs/rotation_unit_signoff.rst``) and at the top's
       first layout (7 of 7, ``runs/top_layout_2.0.rst``); the top's ir
       check is open
   * - H5
     - On a 2,430 um die with release 1.2's column, snapshot band and east
       strip, the Jacobi region is about 1,377 x 2,070 um with the
       keep-out near its center: side by side or stacked, the store covers
       the keep-out, a partition covers the loader gap's 550 nets, and 300
       operand and result pins at 4.2 um need 1,260 um of edge against 970
       um on a square partition.
     - medium
     - The region is drawn before the outline is computed: a partition of
       about 1,300 x 725 um with its pins on a long edge, a channel of at
       least 230 um above the loader gap, the store's flops clear of the
       keep-out, and the die sized from the drawing under 7 mm2.
     - the drawing is in the specification; the first placements'
       congestion was read by global route and by routed track use, and
       the drawing changed once (the upper partition a halo below the core
       edge). The top routes with no violation at the drawn outline but
       misses setup, so the outline is not frozen (``runs/top_layout_2.0.rst``)
