Overrun that races the load
===========================

Cause
-----

A channel whose next window closes while its snapshot is being loaded was
neither counted as an overrun nor kept out of the load. The commit, two
cycles after the last of the closing vector's nine strip writes, decided
the overrun and the queue push from ``waiting_q``, which the pop had
already cleared, although the loader's nine reads follow the pop over nine
or more cycles and give way to every strip write. The loader also took the
exponent, saturated bit and sequence at the pop, from tables that change
only at the commit. A close whose strip writes fell between the channel's
last cycles in the queue and its last read therefore gave a load of the
new window's words (or of both windows' words) under the old window's
exponent and number, and the new window was queued and decomposed again.

The bench run ``overrun_race`` shows it. Three channels A0, A1 and B close
one window each in one round; B then gets a second window alone at another
level, and its last vector is taken D cycles after A1's last report is
taken at the ports (the loader takes B from its queue 5 cycles after that
report). D is swept from -20 to +16, cycle by cycle, and each pass must end
either as an overrun (counted once, B's first window lost, the second
decomposed once in its place) or with both windows decomposed once and
nothing counted, word for word against the model. On the RTL before the
repair (872243e), at 1, 2 and 4 units alike:

.. list-table::
   :header-rows: 1

   * - D
     - outcome before the repair
   * - -20 to -13
     - pass, overrun
   * - -12
     - fail: overrun counted, but the decomposition named w holds w+1's sums, and w+1 is never reported
   * - -11 to -1
     - fail: nothing counted, w is decomposed from w+1's sums under w's exponent, then w+1 again
   * - 0 to 7
     - fail: nothing counted, w is decomposed from a mix of both windows, then w+1 again
   * - 8 to 16
     - pass, both windows

Typical lines of the failing run::

   BENCH FAIL D -12: diagnostic window of channel 2 window 18 has 8 wrong ranks, DIAG_RANK0 reads 2659fbed, expected 1b098dc6
   D -12: channel 2 window 19 never reached the diagnostic window
   D 0: 27 reports, the no-overrun list has 28

Fix
---

``waiting_q`` of a channel now stays set until the loader issues its last
read, so a close whose writes meet a channel that is queued or being read
is an overrun at its commit. If the loader is reading that channel, its
reads hold from the close until the commit, and the load restarts at slot
0 with the new window's exponent, saturated bit and sequence; a pop in the
commit's cycle takes those fields from the commit. The new window takes
the old one's place in the order, as the specification's Snapshot buffer
section states.

After the repair ``overrun_race`` passes at 1, 2 and 4 units: 28 passes end
as an overrun (D up to 7) and 9 with both windows (D from 8), in the
simulator and in Verilator (bench runs of this commit's branch; the
committed run is ``+test=overrun,overrun_race``).

Figures
-------

On the repaired RTL with five sweeps (e43eba7):

- ``signoff run signoff/ifd.toml --only bench``: PASS, 16 of 16 items,
  ``channel_cycles`` 6,225, 310 s on a shared machine.
- ``make bench-units``: 13 of 13 runs at 2 and at 4 units.
- ``make equiv`` and ``make equiv-1.2``: EQUIVALENT. The second holds
  the one-unit netlist to release 1.2's RTL with both repairs applied
  (``rtl/patches/release_1.2_repairs.patch``), since the repairs change
  the one-unit function.
- The flow's own reports of the base: routed +0.043 ns setup and +0.059
  ns hold at 5.88 ns; the respin's ECO on it: +0.043 and +0.060 ns, 276,117
  instances, 0 changed; the respin's bench 12 of 12.

Synthesis gives 122,568 cells (14,183 registers) with both repairs,
against 122,238 before them.
