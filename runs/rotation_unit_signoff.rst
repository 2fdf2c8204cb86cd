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
first whole run (on b727782, before the branch was rebased) failed on one check and left one open::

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
(6f3ec1b), and the whole run was repeated. Every check passed except the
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
     - with pin registers (5d98c74)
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

Respin
------

The respin (``make unit-eco``) is the one-unit respin's rotation skip on
the partition's own spares: the control bit enters on ``skip_enable``,
which the base reads nowhere, and the gate that joins the two zero tests
has its pin on the low half moved to the OR with the bit. On the base with
pin registers the step took 9 s and wrote::

    zero test _39913_/C (sg13g2_nand3_1) at 172.6 357.2, skip_enable pin at 722.9 0.4
    skip_enable wire 876 um to enable_inv, 2 repeaters
    change skip: 5 spare cells
    instances 84102, base 84102, changed 0
    nets with new wires: 11 rewired, 0 others

Its RTL is a copy with only the rotation skip's patch, because the
overflow flag is the top's. The bench tests it where it stands, at two
units with the base's two-unit cases. Those cases never set
``CONTROL[4]``, so the skip itself is exercised only by the one-unit
respin's bench. The two-unit cases were made for the base alone, and their
saturation case reads STATUS without the overflow flag, so the whole
patch set cannot run there.

The whole run (``signoff run signoff/ifd_rotation_unit_eco.toml -j 4``,
after its recorded figures at 169e33c) gave::

    PASS  frozen       7 of 7 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ifd_rotation_unit_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - base (5d98c74)
     - respin
   * - setup, ``func`` (slow, typical, fast)
     - +0.097, +1.109, +1.440 ns
     - the same
   * - hold, ``func`` (slow, typical, fast)
     - +0.263, +0.185, +0.100 ns
     - the same
   * - slack at ``rot_skip_q``, the layout's own report
     - +1.213 ns
     - +0.547 ns (through ``skip_enable``)
   * - static drop, VDD and VSS
     - 0.049%, 0.056%
     - the same
   * - power
     - 12.15 mW
     - 12.15 mW
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (11 nets rerouted)
   * - base layers Activ to Cont (``make unit-eco-xor``)
     -
     - all 17 XOR empty
   * - spare cells used (``make unit-eco-map``)
     -
     - 5: 2 BUF4, 2 INV, 1 NAND2
   * - proofs (``make unit-eco-equiv``)
     -
     - patched RTL against its synthesis, and the final netlist against
       that synthesis, both EQUIVALENT (36 s)
   * - mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The second proof was seen to fail on a bad input: the base's final
netlist, which lacks the change, against the patched synthesis ended
NOT-EQUIVALENT (exit 1) in 19 s, with ``rot_mag_q`` among the registers
without a partner.

Both whole runs were made without the release bars, so their DRC ran the
kit's extra rules too: 862 rules, no marker, on each GDS. Not checked
here: a run with the release bars (the base's would fail on the stale
mutant row), the flat timing of the respin in the top, and the skip at two
units.

CI
--

``ci-unit`` now also runs the GDS, supply source and spare checks and the
respin with its checks and proofs. With the base layout built, the whole
target took 2 min 21 s on 4 threads, the respin rebuilt from nothing. The
one-unit product's GDS written by the changed ``flow/gds.py`` from main's
CI layout (``build/ifd`` of ci-main) is equal to the one written by main's
script in every record but the two time stamps.
