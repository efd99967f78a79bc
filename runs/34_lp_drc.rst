Run 34: the low-power level's extra DRC rules, and a rebuild on a new machine
=============================================================================

Commit a56df22, whose flow, RTL, constraints and sign-off configuration
are those of release 1.4 (commit bb12488), on a replaced machine with an
empty build folder.

Rebuild of the six layouts
--------------------------

Every stage result was rebuilt from the committed files: ``make LEVEL=ssw
gds``, then side by side ``make BASE_READY=1 LEVEL=ssw_lp gds``, ``make
BASE_READY=1 LEVEL=ssw_156 gds``, ``make LEVEL=ssw_compact gds``, ``make
BASE_READY=1 build/ssw_stepb/6_final.gds`` and ``make LEVEL=ssw_compact
a1``. All six layouts came out byte for byte as released (sha256
prefixes of the final DEF and GDS):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS
   * - ``ssw``
     - 9725e3d0
     - 865901ef
   * - ``ssw_stepb``
     - ee2b8704
     - fe678c80
   * - ``ssw_156``
     - ec11446d
     - bd79e116
   * - ``ssw_compact`` (A0)
     - 93be0bd2
     - bea6b5a6
   * - ``ssw_compact_a1``
     - b757bca1
     - 37ec1002
   * - ``ssw_lp``
     - 78f81f06
     - 084eebef

The test command, from a clean clone of a56df22 with an empty HOME
(``.ci/run``, which runs ``make -j 5 -Oline ci``), exited 0 in 554 s,
beside the base's rebuild.

Extra DRC rules on the low-power level's GDS
--------------------------------------------

Runs 31 and 33 left this open: the first run had been stopped when the
machine ran short of memory, and the second was cut off. It ran alone
here, on the GDS above (084eebef)::

   signoff run signoff/ssw_lp_drc.toml --only drc -j 2 --out build/signoff/ssw_lp_drc

It passed, with 0 markers::

   PASS  drc          3 of 3 items passed, 9958 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck with the extra rules ran single-threaded on the flat layout for
9,722 s of the 9,958 and peaked at 5.9 GB; its log lists 292 rules, each
with 0 errors, and ends::

   Number of DRC errors for maximum rule set: 0

The same deck took 4,763 s on the base's GDS (run 10) and 3,190 s on A1's
(run 26). The run above is the only one on the low-power level's GDS that
reached its end, so no reason for the longer time was found; the log gives
no time by rule. Density was not checked, as on every level.
