Rotation unit partition, whole sign-off runs
============================================

The routed partition was given its GDS (``make unit-gds``), its supply
sources (``make unit-power-sources``) and its spare check (``make
unit-spares``), and then the whole sign-off command (``signoff run
signoff/ifd_rotation_unit.toml -j 4``, without the release bars). Its
respin was then built on it and run the same way. Every run here used 4
threads.

First run, on the first layout
------------------------------

On the RTL of b727782, before the pin registers of the partition boundary,
the layout rebuilt from synthesis in 80 s with the first layout's figures
exactly (+0.031 ns setup, +0.108 ns hold in the layout's own report). The
first whole run (71a0ce5) failed on one check and left one open::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifd_rotation_unit: run once with --record, and commit it
    OPEN  mutants      1 of 2 items passed, 1250 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL ifd_rotation_unit (not signed off): 26 passed; failed: record; open: mutants

The record check compares a run's figures with ``runs/signoff.csv``, which
had no row for the partition. The recorded checks were run once with
``--record`` on the same layout, as ``make signoff`` does for the one-unit
product, and the rows were committed. The second whole run gave ``SIGNOFF
OPEN`` with 27 checks passing and only the mutant check open under its
pending row. The supply sources, the spares and the GDS needed no change
to the flow.

Run on the base with pin registers
----------------------------------

The partition boundary (the pin registers of review finding H1) then came
to main, so the partition was rebased and rebuilt from synthesis
(40,427 cells, 1,261 registers) in 86 s, the recorded figures were renewed
(c957e45), and the whole run was repeated. Every check passed except the
mutant check, which failed on its own pending row::

    FAIL  mutants      2 of 3 items passed, 1315 s
            fail pending/all: nothing fails under the pending row ifd_rotation_unit:mutants:all: remove the row
    SIGNOFF FAIL ifd_rotation_unit (not signed off): 27 passed; failed: mutants

The draw on the new RTL catches 26 of 30 (bar 26) and 20 of 20 in
control, so the row ``ifd_rotation_unit:mutants:all`` in
``signoff/pending`` is stale. That row belongs to the testbench's owner
and is left for them to remove. With it removed, nothing else fails.

.. list-table::
   :header-rows: 1

   * - item
     - first layout (b727782 RTL)
     - with pin registers (814dabf)
   * - cells after synthesis, placed instances
     - 40,439, 47,726
     - 40,427, 49,101
   * - setup, ``func`` (slow, typical, fast)
     - +0.045, +0.810, +1.246 ns
     - +0.097, +1.109, +1.440 ns
   * - hold, ``func`` (slow, typical, fast)
     - +0.270, +0.188, +0.107 ns
     - +0.263, +0.185, +0.100 ns
   * - setup, ``shift`` (slow, typical, fast)
     - +28.159, +28.793, +29.154 ns
     - +28.568, +29.072, +29.353 ns
   * - hold, ``shift``
     - as in ``func``
     - as in ``func``
   * - static drop (limit 1.5%)
     - VDD 0.042%, VSS 0.048%
     - VDD 0.049% (0.59 mV), VSS 0.056% (0.68 mV)
   * - power at the two-unit workload, one instance
     - 11.63 mW (clock 1.96 mW)
     - 12.15 mW (clock 2.41 mW)
   * - clock skew, mean latency, slew
     - 0.067 ns, 0.905 ns, 54 ps
     - 0.043 ns, 0.906 ns, 50 ps
   * - spare cells (``make unit-spares``)
     - 1,176 in 84 clusters, 2.46%, worst 122.3 um
     - 1,131 in 87 clusters, 2.30%, worst 125.2 um
   * - GDS (``make unit-gds-check``)
     - 343,521 via uses and 80,403 cells, as in the DEF
     - 345,377 via uses and 84,102 cells, as in the DEF
   * - mutants, all and control
     - 25 of 30, 18 of 20 (open)
     - 26 of 30, 20 of 20 (passes; its pending row is stale)
   * - every other check
     - pass
     - pass

The static drop uses the chip's straps at the one-unit block's positions
in the partition's own frame, with two VSS crossings on each strap (the
fewest that any placement gives). The placements of the derivative's
floorplan give three of each net, so they were not run.

The GDS check was seen to fail on a GDS streamed without the technology
LEF, which loses 8 of the 13 vias with warnings only, and the supply source
check on a configuration with one point left out.
