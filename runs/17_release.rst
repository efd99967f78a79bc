Run 17: release sign-off of the three levels
============================================

``signoff run --release`` ran once on each level, in the project's own
checkout, on the layouts of commit 5bc52b2 (the same files, by sha256, as
in run 16)::

   signoff run signoff/ssw.toml --release -j 4 --out build/signoff/ssw_release
   signoff run signoff/ssw_stepb.toml --release -j 4 --out build/signoff/ssw_stepb_release
   signoff run signoff/ssw_156.toml --release -j 6 --out build/signoff/ssw_156_release

All three passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ssw_156: 31 passed; not applicable: rebuilt, levels, faults

``lock`` compared the locked limits with their source and passed in each
run (3, 2 and 3 items). ``record`` found every figure within its band of
``runs/signoff.csv``: 21 items for the base, 22 for stepping B and 21 for
the grade, whose rows came from run 15. Stepping B's ``frozen`` check
passed its 6 items and its goals held the touched share at 0.66%. The
grade's ``frozen`` check passed its 4 items (ports, pins, pin order and
outline against the base's final layout), and its ``goals`` held the die
to 1,808.73 x 1,205.82 um among 9 items.

A release of over 10,000 cells leaves the kit's extra DRC rules out, as
each ``drc`` check notes::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

Those rules ran on the base's and stepping B's GDS in run 10 and on the
grade's in run 15, and found nothing. Density was not checked in any run.
