Partition boundary on the one-unit layout
=========================================

Review finding H1 asks for every input of the rotation unit to be
registered at its pin, with the Jacobi control sending the offset, the
issue and the enables a cycle early. The RTL of that change was built on
its own branch (e3ec01c, not on main) and taken through the one-unit
product's flow unchanged (``make route-check stage-check``, 4 threads, a
fresh build folder), because the one-unit product shares that RTL and must
keep its figures.

The placement gained and the routed layout lost. The placed and
global-route figures are better than release 1.2's, but routed repair ends
short, so the route check fails::

    FAIL  routed_setup: worst slack -0.040 ns, tns -0.686 ns, not listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (58528fd)
     - boundary trial (e3ec01c)
   * - placed
     - +0.245
     - +0.304
   * - global route, repaired
     - +0.123
     - +0.130
   * - detailed route, extracted
     - -0.219
     - -0.293 (TNS -20.11)
   * - routed repair
     - +0.033
     - -0.040 (TNS -0.686)
   * - hold
     - +0.071
     - +0.071

The failing endpoints are the unit's phase generator registers
(``phase_generator_x_q`` and ``phase_generator_y_q``, up to -0.040 ns) and
one snapshot load register (``load_entry[113]``, -0.033 ns). The run took
445 s. The boundary change is therefore kept off main: the one-unit
product's layout on main stays byte for byte release 1.2's. What routing
does to the generator paths has not been traced yet; it is the next step
before the change can land.

The change also fails its proof against release 1.2. ``make equiv`` (the
trial's netlist against its own RTL) ended EQUIVALENT, but ``make
equiv-1.2`` ended undecided (exit 2) after 1,873 s on 4 threads, and after
1,503 s with ``scan_en`` held at 0 as well; the checker's diagnosis named 19
registers without a partner. The issue, offset and row copies are exact
copies of existing registers' next states, but ``turn_active``,
``unit_enable`` and the excess test's look-ahead were combinational in
release 1.2, so their new registers have no counterpart. Both benches pass
on the trial: the locked bench 16 of 16 at one unit (``channel_cycles``
4,993, a vector every 9 cycles) and ``make bench-units`` 11 of 11 at two and
at four units. Synthesis gives 122,382 cells for ``ifd`` (122,238 on main)
and 40,563 for the unit alone.

The trial's whole change, RTL, respin patches and its specification
section, is ``boundary_trial.patch`` beside this record (a ``git diff``
against e5f6e0f, which ``git apply`` takes on main as of this
record).
