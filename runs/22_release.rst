Run 22: release sign-off of the four levels
===========================================

``signoff run --release`` ran once on each level, in the project's own
checkout, on the layouts of commit 15a433c (the same files, by sha256, as
in run 21), two levels at a time::

   signoff run signoff/ssw.toml --release -j 4 --out build/signoff/ssw_release12
   signoff run signoff/ssw_stepb.toml --release -j 4 --out build/signoff/ssw_stepb_release12
   signoff run signoff/ssw_156.toml --release -j 4 --out build/signoff/ssw_156_release12
   signoff run signoff/ssw_compact.toml --release -j 4 --out build/signoff/ssw_compact_release12

All four passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_156: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

They took 44, 47, 56 and 51 minutes, beside the clean-checkout run of run
21. ``lock`` passed in each (3, 2, 3 and 3 items), and ``record`` found
every figure within its band of ``runs/signoff.csv``: 21 items for the
base, 22 for stepping B, 21 for the grade and 22 for the compact, whose
rows came from run 20. Stepping B's ``frozen`` check passed its 6 items and
the grade's its 4. The compact's ``goals`` held its die to 1,668,335 um2 at
an aspect of 1.5 among 7 items.

A release of over 10,000 cells leaves the kit's extra DRC rules out, as
each ``drc`` check notes::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran on the base's and stepping B's GDS in run 10, on the
grade's in run 15 and on the compact's in run 20, and found nothing.
Density was not checked in any run.
