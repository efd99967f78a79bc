Run 28: release sign-off of the five levels
===========================================

``signoff run --release`` ran once on each level, in the project's own
checkout, two or three levels at a time beside the clean-checkout run of
run 27 and with four jobs each::

   signoff run signoff/ssw.toml --release -j 4 --out build/signoff/ssw_release13
   signoff run signoff/ssw_stepb.toml --release -j 4 --out build/signoff/ssw_stepb_release13
   signoff run signoff/ssw_156.toml --release -j 4 --out build/signoff/ssw_156_release13
   signoff run signoff/ssw_compact.toml --release -j 4 --out build/signoff/ssw_compact_release13
   signoff run signoff/ssw_compact_a1.toml --release -j 4 --out build/signoff/ssw_compact_a1_release13

Each read the same layouts, by sha256, as run 27 built from commit db937ca.
The sign-off configuration, locked limits, RTL, bench and constraints of
the first four levels are the same in every commit from 47d21f6 to db937ca,
so their runs, which started before that commit, judged its files. A1's run
started after run 26 had recorded A1's figures (commit 3b88ba8). All five
passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_156: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_compact_a1: 31 passed; not applicable: rebuilt, levels, faults

They took about 51, 56, 50, 49 and 53 minutes. ``lock`` passed in each (3,
2, 3, 3 and 3 items), and ``record`` found every figure within its band of
``runs/signoff.csv``: 21 items for the base, 22 for stepping B, 21 for the
grade, 22 for A0, whose rows came from run 23, and 22 for A1, from run 26.
``frozen`` passed stepping B's 6 items, the grade's 4 and A1's 10: A0's
base layers, pins, pin order, outline, Metal5, Via4, TopVia1, TopMetal1,
TopVia2 and TopMetal2. ``goals`` held the compact's die to 1,668,335 um2 at
an aspect of 1.5 among 7 items, for A0 and A1.

A release of over 10,000 cells leaves the kit's extra DRC rules out, as
each ``drc`` check notes::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran on the base's and stepping B's GDS in run 10, on the
grade's in run 15, on A0's in run 23 and on A1's in run 26, and found
nothing. Density was not checked in any run.
