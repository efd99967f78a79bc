Run 39: whole sign-off of the six levels from clean clones
==========================================================

Three clean clones, beside the project so that ``lock`` compared the
locked files, each with an empty ``build/`` and an empty ``HOME``.

The first, of commit 291f4d8, ran ``make -j 3 SIGNOFF_JOBS=4 signoff``
from 19:48 to 20:42. Each level took 25 to 27 minutes::

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL ssw_156 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's ``electrical`` check failed on one net::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_rec_ram3.rdata[9]$_DFF_P_/SCD 0.8623 ns (at most 0.8), load_slew13309/X 0.8576 ns (at most 0.8)

``load_slew13309`` is a ``buf_1`` that the placement repair put on a
550 um scan hop to that flop's scan input, and the placement estimate had
met the limit. The compact and the low-power level already repair slew
again on the global routes, with a 30% margin, after the hold repair.
Commit e3b0be7 does the same for the grade. Its ``electrical`` and
``slack`` checks then passed in the project's checkout (setup +0.567 ns,
hold +0.052 ns), and the other five layouts are unchanged by that commit.

A1's sign-off in the first clone was killed by the kernel for memory
after its ``macros`` check, while three sign-offs and two DRC runs with
the extra rules ran beside it, and its own checks then found its
equivalence proof undecided. Run 38 gives the cause, a wrong wake splice,
and the mend (commit 572590b).

The second clone, of commit e3b0be7, ran ``make SIGNOFF_JOBS=4
signoff-level-ssw_156`` from 20:15 to 20:44, and the third, of commit
572590b, ran ``make SIGNOFF_JOBS=6 signoff-level-ssw_compact_a1`` from
21:23::

   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the recorded figures of these six passing
runs. Each level's make target also ran every own check of the project:
scan shift through 8 of 8 chains, the four-state reset check, clock gating
at 95.3% (95.4% on A0 and A1 with their spare flops), the floorplan check
with 0 misses, the equivalence proof of the final netlist, the transition
and path records, the SRAMs, grid and abstracts of stepping B, the grade
and the low-power level against the base (215 items pass), and A1's
held-wire comparison and abstract against A0's.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - DEF
     - GDS
   * - ``ssw``
     - 291f4d8
     - +1.004
     - +0.063
     - 23.57
     - fc21388c
     - 9d07afbb
   * - ``ssw_stepb``
     - 291f4d8
     - +0.900
     - +0.077
     - 23.58
     - 2322b837
     - 4e8a7243
   * - ``ssw_156``
     - e3b0be7
     - +0.567
     - +0.052
     - 26.29
     - 4462f344
     - 21341ea8
   * - ``ssw_compact`` (A0)
     - 291f4d8
     - +0.843
     - +0.074
     - 23.80
     - 166afdac
     - 682d0708
   * - ``ssw_compact_a1``
     - 572590b
     - +0.645
     - +0.077
     - 23.80
     - 51714569
     - 04d78bd0
   * - ``ssw_lp``
     - 291f4d8
     - +0.976
     - +0.083
     - 22.64
     - fb7bddd8
     - 511ce76c

Setup is the worst over both modes and the three corners, hold the worst
at the fast corner, and power is the workload's at the typical corner.
The later commits rebuild every layout of this table byte for byte.

The default mutant draw caught 28 of 30 over all modules and 19 of 20 in
control logic on every level, A1's draw on the A1 RTL included, with the
lost resets of
``u_loop.ready_firmware``, ``u_record_writer.enable_q`` and
``u_sync_detect.best_pass`` surviving, and coverage reached 99.1% of lines
and 98.0% of branches.
