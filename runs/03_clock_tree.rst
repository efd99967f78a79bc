Run 3: clock tree
=================

The first clock tree builds showed two faults of structure.

The tree builder moved the eight root clock gates back to the middle of
their sinks, so that tracker 0's gate stood at (1544, 865) um, far from the
trunk. The plan puts them near the root, because the idle limit needs the
gated branches to stop close to it. The clock tree stage now places every
root gate at the end of the trunk (the die's centre, 904, 603 um),
legalizes them and marks them FIRM before the tree is built.

The SRAM clock pins were hung on the leaf net of their read-data registers.
For ``u_rec_ram3`` that leaf was driven by an ``sg13g2_inv_1``, which gave
``A_CLK`` a slew of 1.07 ns and a latency of 3.12 ns. The SRAM's address
hold requirement grows with clock slew and reached 1.60 ns. Each SRAM now
gets its own ``sg13g2_inv_8`` beside the leaf driver of its read-data
registers, fed from that leaf's parent net, and a weak parent is sized up.

Setup repair with ``scan_en`` free chased shift-mode paths at the mission
period (``scan_en`` to SCE at -2.39 ns), so setup is repaired in mission mode
and hold with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, no derate, flow's own extraction)
     - Before
     - After
   * - ``clk`` sink latency
     - 1.815 to 2.293 ns
     - 1.821 to 1.978 ns
   * - Skew
     - 0.478 ns
     - 0.157 ns
   * - SRAM ``A_CLK`` latency
     - up to 3.12 ns
     - 1.835 to 1.978 ns
   * - SRAM ``A_CLK`` slew
     - up to 1.07 ns
     - 0.04 to 0.08 ns

Hold repair added 911 cells (10,865 um2, 1.09% of cell area).
