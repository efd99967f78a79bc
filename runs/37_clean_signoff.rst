Run 37: whole sign-off of the six levels of the repaired RTL
================================================================

Two clean clones, beside the project so that ``lock`` compared the locked
files, each with an empty ``build/`` and an empty ``HOME``.

The first, of commit 73d9e31, ran ``make -j 3 SIGNOFF_JOBS=5 signoff`` from
04:24 to 06:18. The base, stepping B, the grade and the low-power level
passed. Their layouts are byte for byte those of run 36, and commits
bb126a0 and 39492a5, which follow, rebuilt them byte for byte, since they
change only the compact's margin and A1's patch. The compact and A1 were
stopped by hand at 04:59, when the test command showed that the compact's
floorplan stood at 70.71%, outside its 70% +- 0.5 (run 36 gives the cause
and the mend)::

   == signoff ssw passed at 05:21:19, log build/signoff/ssw.log
   == signoff ssw_stepb passed at 05:54:19, log build/signoff/ssw_stepb.log
   == signoff ssw_156 passed at 05:57:07, log build/signoff/ssw_156.log
   == signoff ssw_lp passed at 06:17:53, log build/signoff/ssw_lp.log

   SIGNOFF PASS ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ssw_stepb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_156: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ssw_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Each level's make target also ran every check of the project's own (scan
shift 8 of 8 chains, the four-state reset check, clock gating 95.3%, the
floorplan check with 0 misses, the equivalence proof of the final netlist,
the SRAMs and grid of stepping B, the grade and the low-power level against
the base, 6 SRAMs and 41,586 shapes equal, and the abstracts of the grade
and the low-power level against the base's, 215 items pass).

The second clone, of commit 39492a5, ran ``make -j 2 SIGNOFF_JOBS=6
signoff-level-ssw_compact signoff-level-ssw_compact_a1`` from 06:33.

It ended at 07:25::

   SIGNOFF PASS ssw_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   == signoff ssw_compact passed at 07:22:27, log build/signoff/ssw_compact.log
   SIGNOFF FAIL ssw_compact_a1 (not signed off): 28 passed; failed: parasitics, slack; not applicable: rebuilt, levels, faults, record
   == signoff ssw_compact_a1 failed at 07:25:48, log build/signoff/ssw_compact_a1.log

A1's two failures::

   FAIL  parasitics   0 of 3 items passed, 1719 s
           fail slow_1p08V_125C: 1 of 70045 loaded nets have no or partial parasitics (unrouted or open?): net13970
   FAIL  slack        37 of 39 items passed, 1722 s
           fail setup/func/slow_1p08V_125C: -0.1998 ns (at least 0), u_apb_bridge.hold_addr[11]$_DFFE_PP_/Q to u_regs.resp_rdata[0]$_DFFE_PP0P_/D; 1 of 14705 endpoints miss, by 0.1998 ns in all

``net13970`` is a decode net of A0 that the patch taps below Metal5 for an
address term. Routing and LVS pass, and its wiring holds a rectangle 5 nm
wide, which may be what the extraction misses. The project's transition
record of A1 failed on the same cause, with 3 loaded drivers without
parasitics (first ``spare_c11_tielo_1``). Both checks are rows of
``signoff/pending``. Every other check of A1 passed, among them frozen (10
of 10), equiv, rtl, LVS and DRC, and its own checks: the proof of its final
netlist against the A1 RTL, its floorplan check with 67 spares used (2
flops) and 655 left in 24 untouched clusters, and its abstract against
A0's, 215 items pass.

A0's own checks passed: scan shift, reset, clock gating 95.3%, the
floorplan check with 0 misses (70.28%, 950 spares in 38 clusters, all
unused, 177.5 um), and the proof of its final netlist. Its abstract against
release 1.4's A0 keeps every signal pin (213 items pass) and differs in 42
supply pin shapes, the TopMetal1 straps that moved with the core's
narrower margins.

Figures
-------

From each level's ``report.json`` and own checks (A1's transition record failed):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssw``
     - ``ssw_stepb``
     - ``ssw_156``
     - ``ssw_lp``
     - ``ssw_compact``
     - ``ssw_compact_a1``
   * - Setup (ns)
     - +0.858
     - +0.858
     - +0.604
     - +0.951
     - +0.649
     - -0.200
   * - Hold (ns)
     - +0.077
     - +0.068
     - +0.080
     - +0.075
     - +0.079
     - +0.079
   * - Worst transition (ns)
     - 0.799
     - 0.742
     - 0.689
     - 0.624
     - 0.615
     - not recorded
   * - Power on the workload (mW)
     - 23.369
     - 23.374
     - 26.533
     - 22.475
     - 23.740
     - 23.747
   * - Clock network (mW)
     - 6.093
     - 6.094
     - 7.215
     - 5.263
     - 6.302
     - 6.307
   * - Port skew (ns)
     - 0.050
     - 0.050
     - 0.086
     - 0.184
     - 0.048
     - 0.045
   * - Clock-pin slew, typical (ps)
     - 68.0
     - 68.0
     - 67.6
     - 106.2
     - 67.2
     - 67.2
   * - clk skew, insertion (ns)
     - 0.161, 2.169
     - 0.161, 2.169
     - 0.334, 2.509
     - 0.343, 2.352
     - 0.187, 2.211
     - 0.187, 2.213
   * - Hold buffers
     - 1.15%
     - 1.36%
     - 1.44%
     - 1.64%
     - 1.22%
     - 1.22%
   * - Idle over full load
     - 10.19%
     - 10.19%
     - 11.32%
     - 9.78%
     - 11.16%
     - 11.17%
   * - Static IR drop
     - 0.047%
     - 0.047%
     - 0.049%
     - 0.040%
     - 0.119%
     - 0.119%
   * - Synthesized cells
     - 59,632
     - 59,632
     - 60,009
     - 59,632
     - 59,632
     - 59,669

Stepping B added 291 cells and resized 14, none moved (0.44% of the base's
instances). The low-power level's tree above the leaves takes 1.541 mW in
499 cells, and its power record bounds the saving of enable gating at
16.67 mW. The ``rtl`` check rests 687, 685, 679 and 685 of 22,258 compare
points on 64 random runs of 20,000 cycles, all in the trackers'
multipliers, and proves the rest. The base's abstract compared with release
1.4's passes 215 items, with the obstructions and pin antenna figures
noted as differing.

What was not run: ``signoff run --release`` on these layouts, and the kit's
DRC deck with its extra rules (the whole sign-off runs the deck without
them).
