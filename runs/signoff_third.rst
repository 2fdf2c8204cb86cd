Third whole sign-off run
========================

``make signoff`` as committed at 25e87ee, on a fresh clone with ``build/``
linked to an empty folder and no file edited by hand. It built the design
from RTL to GDS, ran the project's own checks and then ``signoff run
signoff/ifd.toml --record``. The layout is the one with a BUF4 in every
spare cluster (``spare_cells.rst``, section A BUF4 in every cluster). The
sign-off command took 114 minutes, of which the DRC decks took most,
since the respin's own sign-off run shared the machine. It passed 28
checks and failed one: the record check, on the pending row
``ifd:record``, which had nothing left to fail once the run had written
its record. The row was removed and the record (``runs/signoff.csv``)
committed in fc351b4.

An earlier recorded run of ``make signoff`` on a fresh clone, at 9a0637a
on the layout with the BUF1 spare mix, passed 26 checks (setup +0.058 ns,
hold +0.052 ns) and was stopped before its DRC and LVS ended, so it left
no record. The lock check had nothing to compare in either run, because a
fresh clone has no copy of the locked limits beside it. ``signoff lock``
in the working checkout gives ``LOCK PASS``. The lock line is left out of
the excerpts, since it names the folder outside the project where the
limits are kept.

The own scripts that ``make signoff`` calls all passed on this build:

- supply sources: 382 VDD and 357 VSS points, the committed list equal to
  the routed layout's;
- floorplan and placement check: 104 passed, 0 failed;
- stage checks: routed setup +0.049 ns and hold +0.041 ns; placement's
  own -0.036 ns is open and listed as ``placed_setup``;
- spare check: 3,641 spare cells in 331 clusters, 2.29% of 159,084
  instances, worst distance 124.2 um;
- four-state reset check: ``XCHECK PASS``, no unknown control output;
- scan shift on the final netlist: ``SCAN SHIFT PASS: 16 chains, 1247
  cycles``.

What changed since the second run
---------------------------------

- The configuration reads only what ``make`` builds. The supply sources
  are checked against the routed layout by ``make power-check``.
- Unread inputs are listed under ``[[allow]]`` with their reasons.
- Placement carries the memories' clock lead (90b96fe), the clock stage
  searches wider for the memories' taps, and routed hold repair keeps a
  0.05 ns margin.
- The spare mix holds a BUF4 and two NOR2 in every cluster (925cade).
- The stages rebuild by the content of their inputs (1b51c86).

.. list-table::
   :header-rows: 1

   * - figure
     - second run (86f2d44, a copy of the layout)
     - this run (25e87ee, as built)
   * - setup slack, slow corner
     - +0.041 ns
     - +0.036 ns
   * - hold slack, worst corner
     - +0.050 ns
     - +0.043 ns
   * - port skew of ``clk``, slow corner
     - 0.136 ns
     - 0.123 ns
   * - clock slew, worst
     - 63 ps
     - 76 ps
   * - static IR drop, VDD and VSS
     - 0.120% and 0.119%
     - 0.188% (2.25 mV) and 0.098% (1.18 mV), limit 3%
   * - power, workload at 6.45 ns, typical corner
     - 102.1 mW
     - 100.1 mW (macros 34.4 mW, clock 16.5 mW)
   * - line and branch coverage
     - 99.0% and 98.1%
     - 99.2% and 98.4%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0 (283,285 instances and 160,107 nets compared)
   * - checks passed, failed
     - 28, 2 (structure, record)
     - 28, 1 (record, on the stale pending row)

The one mutant left is the equivalent ``turn_offset`` survivor described
in the verification notes. The DRC notes say that density was not
checked and that the memories are black boxes. The LVS compares the
memories at their edges only.

A confirming run of the sign-off command alone, on the same build from a
clone of fc351b4, was stopped before it ended. The verdict with the
record committed came from one whole ``make signoff`` on a fresh clone of
f11d4b5, on the same layout: SIGNOFF PASS for both revisions
(``release_1.0.rst``).

Report excerpt
--------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  structure    7 of 7 items passed, 178 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  macros       11 of 11 items passed, 307 s
    PASS  antenna      1 of 1 items passed, 361 s
    PASS  crossings    5 of 5 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 773 s
    PASS  parasitics   3 of 3 items passed, 920 s
    PASS  electrical   19 of 19 items passed, 921 s
    PASS  slack        30 of 30 items passed, 929 s
    PASS  corners      12 of 12 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1492 s
    PASS  gatesim      24 of 24 items passed, 1498 s
    PASS  clocks       16 of 16 items passed, 1755 s
    PASS  constrained  19 of 19 items passed, 1755 s
    PASS  exceptions   3 of 3 items passed, 1755 s
    PASS  sdc          21 of 21 items passed, 1756 s
    PASS  routing      6 of 6 items passed, 2033 s
    PASS  power        4 of 4 items passed, 2090 s
    PASS  rtl          7 of 7 items passed, 2101 s
    PASS  lvs          11 of 11 items passed, 2532 s
    PASS  ir           2 of 2 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 6831 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ifd:record: remove the row
    SIGNOFF FAIL ifd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
