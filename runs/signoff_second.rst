Second whole sign-off run
=========================

The whole sign-off command on the routed layout of commit 86f2d44 (the
flow after the fixes that the first run called for: tie nets named apart
from their cells, a buffer at every port, routed timing taken as sign-off
extracts it), copied to ``build/snap2`` and read there. The configuration
was ``signoff/ifd.toml`` of commit 86f2d44 with its paths pointed at the
copy. The run took 28 minutes and gave SIGNOFF FAIL with 28 checks
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, slow corner
     - -0.390 ns
     - +0.041 ns
   * - hold slack, worst corner
     - +0.028 ns
     - +0.050 ns
   * - loaded nets without parasitics
     - 1,214
     - 0
   * - ports without a buffer
     - 108
     - 0
   * - checks that could not run (name clash)
     - 7
     - 0
   * - static IR drop, VDD and VSS
     - not run
     - 0.120% and 0.119% (1.44 mV), limit 3%
   * - power, workload at 6.45 ns, typical corner
     - not run
     - 102.1 mW (macros 34.4 mW, clock 18.6 mW)
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0 (282,250 instances and 160,756 nets compared)

Two checks failed:

- structure: ``chn_data[197]`` to ``[199]`` (reserved by the vector format)
  and ``scan_mode`` (no function beyond ``scan_en`` here) are unread
  inputs that the configuration did not list. They are now listed under
  ``[[allow]]`` with their reasons.
- record: ``runs/signoff.csv`` had no row.

The IR drop rests on the chip's TopMetal2 straps as the integration notes
assume them (horizontal, VDD from y = 100 um and VSS from y = 200 um, each
every 200 um), with every crossing of them and the block's TopMetal1
straps as a source.

Report excerpt
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  placement    3 of 3 items passed, 73 s
    FAIL  structure    6 of 7 items passed, 120 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": chn_data[197], chn_data[198], chn_data[199], scan_mode
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  antenna      1 of 1 items passed, 194 s
    PASS  crossings    5 of 5 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  macros       11 of 11 items passed, 439 s
    PASS  electrical   19 of 19 items passed, 442 s
    PASS  slack        30 of 30 items passed, 448 s
    PASS  corners      12 of 12 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  exceptions   3 of 3 items passed, 815 s
    PASS  constrained  19 of 19 items passed, 815 s
    PASS  clocks       16 of 16 items passed, 816 s
    PASS  sdc          21 of 21 items passed, 828 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  power        4 of 4 items passed, 956 s
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1230 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  lvs          11 of 11 items passed, 1626 s
    PASS  drc          3 of 3 items passed, 1686 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifd: run once with --record, and commit it
    SIGNOFF FAIL ifd (not signed off): 28 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, faults
