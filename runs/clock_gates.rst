Clock gates on held and unread registers
========================================

Release 1.0 draws 100.1 mW at the workload (flip-flops 31.6, clock 16.5,
macros 34.4 mW). Its sign-off power table shows 2,456 flops on ungated
clock leaves, which draw 16.2 mW and 4.8 mW of their leaf buffers. 1,303
of them are enable flops that hold their value in most cycles (7.3 and
2.3 mW), and the snapshot write strip, the pin stage and the lane
samples are loaded in every cycle but read only in some. We put these
groups, and three groups of the rotation unit that load only at a few
offsets of the turn, behind ``ifd_clock_gate`` cells with ``scan_en`` as
the test enable. The Jacobi array's control and store were left as they
are in this step; the load broadcast there was rebuilt separately.

Savings by group
----------------

Power is the group's flops and its share of the leaf buffers that clock
them, from the two sign-off power tables. The ceiling is today's power
less 0.3 uW for each flop, which is what a gated flop draws. The new
figures come from ``signoff run signoff/ifd.toml --only power`` on the
layout of 5f76a82.

.. list-table::
   :header-rows: 1

   * - unit and group
     - flops
     - gate open (share of cycles)
     - 1.0 (mW)
     - ceiling (mW)
     - now (mW)
   * - snapshot write strip
     - 269
     - a snapshot write (0.06%)
     - 3.73
     - 3.65
     - 0.61
   * - snapshot exponent and final fields
     - 70
     - a strip write (0.07%)
     - 0.62
     - 0.60
     - 0.00
   * - snapshot records, queue and loader
     - 670
     - a final OR, commit, pop or read (0.09%)
     - 5.04
     - 4.84
     - 0.02
   * - snapshot read data, not gated
     - 256
     - 
     - 2.16
     - 2.09
     - 2.11
   * - ingest pin stage
     - 197
     - a transfer (7.2%)
     - 1.47
     - 1.41
     - 0.18
   * - ingest lane samples
     - 192
     - a valid slot (65%)
     - 1.96
     - 1.90
     - 1.35
   * - accumulator window counts
     - 312
     - a vector start (7.2%)
     - 2.24
     - 2.15
     - 0.17
   * - accumulator saturated flags
     - 24
     - a vector's last slot (7.2%)
     - 0.21
     - 0.20
     - 0.02
   * - register access copy, read data, counters
     - 129
     - an access or a counted event (0.01%)
     - 1.07
     - 1.03
     - 0.00
   * - rotation unit vectoring, angle, coefficients
     - 544
     - offsets 1 to 11, 11 to 24, 24 and 34 (8.7, 11.3, 1.6%)
     - 1.53
     - 1.37
     - 0.50

The gated groups save 15.0 mW, and the 13 new gates draw 0.03 mW. (The
rotation unit's three gates were removed again in 0e11050: they saved
1.0 mW but cost 18,580 um2 of synthesized area; see
``release_1.1_base.rst``, section Area, third attempt.) The
whole block saves 21.7 mW, because logic and memory inputs behind held
registers stop toggling too. The lane samples are read in every cycle of
traffic, so their gate saves only the decomposition's share.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - clock gates (5f76a82)
   * - power
     - 100.1 mW
     - 78.4 mW
   * - clock
     - 16.5 mW
     - 11.3 mW
   * - flip-flops
     - 31.6 mW
     - 20.0 mW
   * - combinational
     - 17.6 mW
     - 14.8 mW
   * - macros
     - 34.4 mW
     - 32.3 mW
   * - placed setup
     - -0.036 ns
     - +0.322 ns
   * - routed setup and hold (layout's own report)
     - +0.049 and +0.041 ns
     - +0.042 and +0.036 ns
   * - global route, tightest area
     - 122%, no overflow
     - 122% at (1180.8, 144.0) um, no overflow
   * - outline
     - 2,175.84 x 2,169.72 um
     - 2,169.60 x 2,169.72 um

The worst hold path runs from the write strip to a snapshot macro's data
input (+0.036 ns), and the worst setup path is a lane product (+0.042 ns).
No gate's enable is among the failing or the ten worst paths. The
synthesized area fell from 2,913,160 to 2,905,987 um2, so the outline that
the floorplan computes from it is smaller. The supply
sources of the routed layout still equal the sign-off configuration's
(``make power-check``).

Read data of the snapshot macros
--------------------------------

The loader's read data registers are loaded in every cycle and read only
in the cycle after a read, so they were gated too. Global routing then
failed (GRT-0116) in the loader channel of the snapshot band:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1872.0, 201.6) (1900.8, 230.4) um: 131% of what detailed routing can fill; 2.8% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The 8 short gcell edges were Metal4 over the east snapshot pair, on the
scaling logic and ``load_entry`` nets. One gate for each macro's registers,
so that no gated tree spans the channel, failed the same way (134% at
(1872.0, 288.0) um, 13 edges). A trial with every change but the
snapshot's failed as well (119%, 7 edges), while the trial without the
read data gate routed with no overflow. The band reaches 122% even in
release 1.0, and small moves of its placement decide whether the global
router clears it, so the read data stay on the ungated clock (2.1 mW).

Checks
------

On the RTL of 5f76a82: lock, design, bench, coverage and mutants pass in
sign-off, synthesis is proved equivalent to the RTL, the reset check,
the bench at two and four units and the accumulator control's unit bench
pass, and the ECO patches apply with no fuzz and the patched copy's bench
passes. On its layout, the floorplan, spare and scan shift checks and the
routed slack check pass. The placement check fails only because
``placed_setup`` is still listed in ``signoff/pending`` while placement
now meets setup. The whole sign-off run, the respin's ECO step on this
layout and its equivalence proof were not run.
