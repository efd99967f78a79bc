Run 13: one flow for every level
================================

The flow now takes the level from make (``LEVEL``, default ``ssw``) and
reads its settings from ``flow/ssw/levels/LEVEL.mk``. The build folder is
``build/LEVEL``, and every stage's stamp holds the level file, so a changed
setting rebuilds what depends on it. The constraints take the core clock's
period from ``CLK_PERIOD``, which make exports and which each sign-off mode
passes in its ``vars``. Three values follow from it:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Rule
     - ``ssw`` (7.2727 ns)
     - ``ssw_156`` (6.4 ns)
   * - ``clk`` period
     - the level's period
     - 7.2727 ns
     - 6.4 ns
   * - Scan port budgets on ``clk``
     - 20% of the period, to the picosecond
     - 1.455 ns
     - 1.280 ns
   * - ``clk`` to ``pclk`` crossing bound, both ways
     - one ``clk`` period, rounded down to 0.1 ns
     - 7.2 ns
     - 6.4 ns

The crossing bound is one core period because the handshake holds address,
data and status stable from the request until the synchronized level is
seen, which takes at least one ``clk`` edge after the words settle. The
rounding keeps the base's 7.2 ns exactly.

Stepping B's two margins (60 ps hold uncertainty, 0.8 ns transition) moved
from ``constraints/ssw_stepb.sdc`` to ``constraints/ssw_correlated.sdc``,
which the grade reads too. Its content is unchanged. The grade's level file
also sets the die height and the base's pin stage, from which the grade's
pins are placed, and the SRAM clock advance. The base sets none of these,
and its scripts take the same paths as before.

Byte for byte
-------------

The base and stepping B were rebuilt from synthesis after each change of
the flow, with ``make gds eco`` on eight threads, and the final files were
compared with the sha256 of run 11:

.. list-table::
   :header-rows: 1

   * - Commit
     - Base DEF
     - Base GDS
     - Stepping B DEF
     - Stepping B GDS
   * - dee3a43, before the change
     - 9725e3d0
     - 865901ef
     - ee2b8704
     - fe678c80
   * - 4e2e0e6, variables in the flow and constraints
     - 9725e3d0
     - 865901ef
     - ee2b8704
     - fe678c80
   * - 453ac91, pins from the base for the grade
     - 9725e3d0
     - 865901ef
     - not rebuilt
     - not rebuilt

Stepping B was not rebuilt at 453ac91, because that commit changes only
the pin stage, which the base rebuilt byte for byte, and the ECO reads only
the base's final database. The clean-checkout run of release 1.1 (run 16)
rebuilds all three levels and compares them again.
