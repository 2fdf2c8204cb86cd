Release 1.0
===========

Release 1.0 is commit f11d4b5. At that commit one ``make signoff``, on a
fresh clone with ``build/`` linked to an empty folder and no file edited
by hand, built both revisions from RTL to GDS and signed both off:
``SIGNOFF PASS ifd`` and ``SIGNOFF PASS ifd_eco``. The base-layer XOR was
empty, and every own script that ``make signoff`` calls passed. The
command ran alone on the machine from 01:19 to 05:15 UTC on 2026-12-23
(3 hours 56 minutes), with one process beside it: the kit's antenna
deck in the stricter form below, on the same layouts from an earlier
build.

The layouts are the ones of the earlier recorded runs: the final DEF of
each revision is byte for byte the one that the build at 25e87ee (base)
and fc351b4 (respin) gave. The figures
are therefore the same, and ``runs/signoff.csv`` did not change when the
two runs wrote their rows.

What ran
--------

In order, as the Makefile's ``signoff`` target calls them:

#. ``make gds equiv power-check``: synthesis, floorplan, scan, placement,
   spares, stitching, clock tree, global and detailed routing, the
   routed ECO stage and the GDS, in 12 minutes (clock tree 228 s,
   detailed route 160 s); the equivalence proof of the synthesized
   netlist (EQUIVALENT); the supply sources, 382 VDD and 357 VSS points,
   equal to the routed layout's.
#. ``make check stage-check route-check spares xcheck``: floorplan and
   placement check 104 passed, 0 failed; routed setup +0.049 ns and hold
   +0.041 ns in the layout's own report; placement's own setup -0.036 ns,
   reported as the open row ``placed_setup``; 3,641 spare cells in 331
   clusters (2.29% of 159,084 instances), every cell within 124.2 um of a
   cluster; ``XCHECK PASS`` (3,390 ``clk`` and 1,089 ``reg_clk`` edges, no
   unknown control output).
#. ``make scan-sim`` on the final netlist: ``SCAN CHAINS PASS`` and
   ``SCAN SHIFT PASS: 16 chains, 1247 cycles``.
#. ``signoff run signoff/ifd.toml --record``: ``SIGNOFF PASS ifd``, 28
   checks, 101 minutes (DRC 6,030 s of it).
#. ``make eco eco-check eco-power-check``: the patches applied to a copy,
   its synthesis, the ECO step on the base's final database and the GDS;
   the respin's routed setup +0.048 ns and hold +0.042 ns, 283,285
   instances against the base's 283,285, 0 changed.
#. ``signoff run signoff/ifd_eco.toml --record``: ``SIGNOFF PASS
   ifd_eco``, 29 checks, 112 minutes (DRC 6,687 s of it).
#. ``make eco-xor eco-map eco-spares eco-equiv eco-bench eco-xcheck
   eco-scan-sim``: the XOR of the 17 base layers from Activ to Cont, 0
   failed, with equal shape counts; the spare map, 4 gates for the rotation skip and
   22 for the overflow flag (10 of them BUF4), on 26 spare cells; the
   spare check, whose 39 inputs off their ties are exactly those of the
   used spares; both equivalence proofs, patched RTL against its
   synthesis and that synthesis against the respin's final netlist,
   EQUIVALENT; the respin's bench in the simulator, 12 passed, 0 failed;
   ``XCHECK PASS``; ``SCAN SHIFT PASS: 16 chains, 1247 cycles``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base, ``ifd``
     - respin, ``ifd_eco``
   * - setup slack, slow corner (typical, fast)
     - +0.036 ns (+1.158, +1.713)
     - +0.035 ns (+1.158, +1.712)
   * - hold slack, fast corner (slow)
     - +0.043 ns (+0.115)
     - +0.042 ns (+0.106)
   * - static IR drop, VDD and VSS
     - 0.188% (2.25 mV) and 0.098%
     - 0.188% (2.25 mV) and 0.098%
   * - power, workload at 6.45 ns, typical corner
     - 100.1 mW (macros 34.4, clock 16.5)
     - 100.1 mW (macros 34.4, clock 16.5)
   * - line and branch coverage
     - 99.2% and 98.4%
     - 99.2% and 98.4% of the patched RTL
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC markers, LVS faults
     - 0, 0
     - 0, 0
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (130 nets rerouted; every frozen key 0 changes)
   * - cells after synthesis
     - 125,942
     - 126,118 (the patched RTL)

The lock check had nothing to compare in either run, because a fresh
clone has no copy of the locked limits beside it; its line is left out
of the excerpts. ``signoff lock`` in the working checkout gives ``LOCK
PASS``. The record check compares nothing in a run that writes the
record, so it shows N/A there.

Base, report excerpt
--------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  placement    3 of 3 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  structure    7 of 7 items passed, 195 s
    PASS  grid         7 of 7 items passed, 249 s
    PASS  macros       11 of 11 items passed, 348 s
    PASS  antenna      1 of 1 items passed, 380 s
    PASS  crossings    5 of 5 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 777 s
    PASS  electrical   19 of 19 items passed, 777 s
    PASS  slack        30 of 30 items passed, 796 s
    PASS  corners      12 of 12 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 1254 s
    PASS  exceptions   3 of 3 items passed, 1383 s
    PASS  constrained  19 of 19 items passed, 1383 s
    PASS  clocks       16 of 16 items passed, 1384 s
    PASS  sdc          21 of 21 items passed, 1386 s
    PASS  power        4 of 4 items passed, 1674 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  rtl          7 of 7 items passed, 1923 s
    PASS  lvs          11 of 11 items passed, 2349 s
    PASS  ir           2 of 2 items passed, 2362 s
    PASS  drc          3 of 3 items passed, 6030 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ifd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Respin, report excerpt
----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  bench        16 of 16 items passed, 158 s
    PASS  structure    7 of 7 items passed, 217 s
    PASS  grid         7 of 7 items passed, 287 s
    PASS  antenna      1 of 1 items passed, 341 s
    PASS  crossings    5 of 5 items passed, 471 s
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  macros       11 of 11 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  equiv        6 of 6 items passed, 650 s
    PASS  parasitics   3 of 3 items passed, 675 s
    PASS  electrical   19 of 19 items passed, 676 s
    PASS  slack        30 of 30 items passed, 691 s
    PASS  corners      12 of 12 items passed, 694 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  exceptions   3 of 3 items passed, 1323 s
    PASS  constrained  19 of 19 items passed, 1323 s
    PASS  clocks       16 of 16 items passed, 1324 s
    PASS  sdc          21 of 21 items passed, 1327 s
    PASS  frozen       7 of 7 items passed, 1352 s
    PASS  power        4 of 4 items passed, 1789 s
    PASS  routing      6 of 6 items passed, 1923 s
    PASS  rtl          7 of 7 items passed, 2115 s
    PASS  ir           2 of 2 items passed, 2535 s
    PASS  lvs          11 of 11 items passed, 2599 s
    PASS  drc          3 of 3 items passed, 6687 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ifd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The stricter antenna deck, a one-off run
----------------------------------------

This run is a one-off probe. It cannot be rebuilt from committed files,
since the project copies no file of the kit, and it is not among the
closed items. The sign-off command's antenna check passed on both layouts. The kit's
antenna deck credits a gate's net with a protection diode, or with the
diffusion of its driver, even where that diffusion joins the net only
through a metal above the one being checked, and so is not yet joined
while that metal is etched. We ran the deck, by hand and outside
``make``, in a form that credits a diode only where it joins the net at
or below the layer being checked (a copy edited at run time in a scratch
folder; nothing of it is committed), on each revision's
``final.gds`` with the top cell ``ifd`` and 4 threads:

.. list-table::
   :header-rows: 1

   * - layout
     - markers
     - time, peak memory
   * - base (the final DEF equal to this run's)
     - 0 in each of its 31 rules
     - 85 minutes, 7.7 GB (beside the sign-off run)
   * - respin (the final DEF equal to this run's)
     - 0 in each of its 31 rules
     - 100 minutes, 7.8 GB (beside the sign-off run)

The memories' LEF views carry antenna areas on their pins, so the router
saw their gates. The deck was not seen to fail here on a bad input: it
is the kit's deck, run as a probe, and it is not one of the project's
checks.
