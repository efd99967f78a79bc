Run 10: the kit's full DRC deck on both revisions
=================================================

The whole sign-off leaves the kit's extra DRC rules out at this size, so
they ran on their own, once on each revision's signed-off GDS, with
``signoff/ssw_drc.toml`` and ``signoff/ssw_stepb_drc.toml``. Each includes
the same block settings and files as its level and sets
``extra_rules = true``::

   signoff run signoff/ssw_drc.toml --only drc --out build/signoff/ssw_drc_base
   signoff run signoff/ssw_stepb_drc.toml --only drc --out build/signoff/ssw_stepb_drc

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - GDS sha256
     - Rules run
     - Markers
     - Time
   * - Base
     - run 7, commit 495cc7a
     - 865901ef...
     - 862
     - 0
     - 4,763 s
   * - Stepping B
     - run 9, commit bceb457
     - fe678c80...
     - 862
     - 0
     - 4,372 s

Lines from the base's report, and the last line of the slowest deck::

   PASS  drc          3 of 3 items passed, 4763 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

Both runs found no marker, and the GDS of each matched its database (no
shape missing, no cell different). Each took well over an hour, mostly in
one deck of the extra rules. The SRAMs are the kit's and are not checked
inside. Density was not checked, since the block carries no metal fill;
that stays open (see the README).

The clean-checkout run (run 11, commit a30d5ca) rebuilt both layouts, and
its GDS files are byte for byte these two (the same sha256), so this result
holds for the layouts that run 11 signed off.
