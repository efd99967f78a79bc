Run 12: release sign-off of both revisions
==========================================

``signoff run --release`` ran once on each level, in the project's own
checkout, on the layouts of commit a30d5ca (the same files, by sha256, as
in run 11)::

   signoff run signoff/ssw.toml --release -j 6 --out build/signoff/ssw_release
   signoff run signoff/ssw_stepb.toml --release -j 8 --out build/signoff/ssw_stepb_release

Both passed, with nothing open::

   SIGNOFF PASS ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ssw_stepb: 31 passed; not applicable: rebuilt, levels, faults

Here ``lock`` compared the project's locked limits with their source and
passed, and ``record`` found every figure within its band of
``runs/signoff.csv``, 21 items for the base and 22 for stepping B, whose
rows came from run 11. The stepping B
run's ``frozen`` check passed its 6 items again, and its goals held the
touched share at 0.66%.

A release of over 10,000 cells leaves the kit's extra DRC rules out, as
the note of its ``drc`` check says::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

Those rules ran on both GDS files in run 10 and found nothing. Density was
not checked in either run.
