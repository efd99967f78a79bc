Run 33: release sign-off of the six levels
==========================================

``signoff run --release`` ran once on each level, in the project's own
checkout, two at a time beside the low-power level's whole sign-off (run
31) and the clean-checkout runs (run 32), with four jobs each::

   signoff run signoff/ssw.toml --release -j 4 --out build/signoff/ssw_release14
   signoff run signoff/ssw_stepb.toml --release -j 4 --out build/signoff/ssw_stepb_release14
   signoff run signoff/ssw_156.toml --release -j 4 --out build/signoff/ssw_156_release14
   signoff run signoff/ssw_compact.toml --release -j 4 --out build/signoff/ssw_compact_release14
   signoff run signoff/ssw_compact_a1.toml --release -j 4 --out build/signoff/ssw_compact_a1_release14
   signoff run signoff/ssw_lp.toml --release -j 4 --out build/signoff/ssw_lp_release14

Each read the same layouts, by sha256, as run 32 built from the release
commit. The five released levels' runs started at commit 00e08f1, before
the low-power level was added. Their sign-off configuration, locked
limits, RTL, bench, constraints and layouts are the same in that commit and
in the release commit, and the only locked file added since is the
low-power level's own limits, which ``lock`` compares in every run. The
low-power level's run started after run 31 had recorded its figures
(commit 3471892). All six passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_156: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_compact_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_lp: 31 passed; not applicable: rebuilt, levels, faults

They took 46, 46, 51, 53, 62 and 57 minutes. ``lock`` passed
in each (3, 2, 3, 3, 3 and 3 items), and ``record`` found every figure
within its band of ``runs/signoff.csv``: 21 items for the base, 22 for
stepping B, 21 for the grade, 22 for A0, 22 for A1 and 21 for
the low-power level, whose rows came from run 31. ``frozen`` passed
stepping B's 6 items, the grade's 4, A1's 10 and the low-power level's
4. ``goals`` passed 5, 6, 9, 7, 7 and 10 items,
the low-power level's power of at most 23.0 mW among them.

A first release run of the low-power level, started beside the three
clean-checkout levels and A1's release run, was stopped by hand after 15
minutes when the machine's free memory fell to 1.4 GB, and was started
again once A1's run had ended. The run above is the second.

``signoff run --only lock`` passed on all six levels once the low-power
level's limits were copied in (commit 3987f6e), before any other work on
the level.

A release of over 10,000 cells leaves the kit's extra DRC rules out, as
each ``drc`` check notes. Those rules ran on the base's and stepping B's
GDS in run 10, on the grade's in run 15, on A0's in run 23 and on A1's in
run 26. On the low-power level's GDS they did not run to their end during
the release work (run 31), and passed with 0 markers in run 34. Density
was not checked in any run.
