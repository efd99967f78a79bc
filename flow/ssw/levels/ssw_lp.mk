# Low-power level of ssw: the base's netlist and placement at 137.5 MHz, in
# the base's place, with a clock tree built for power. The plan's section
# "Low-power level" derives each figure below.

# The margins of first-silicon correlation from the first layout
LEVEL_SDC := constraints/ssw_correlated.sdc

# Take the base's placed database, so that SRAMs, grid, pins and cells stand
# where the base has them
PLACEMENT_LEVEL := ssw
FLOORPLAN_BASE_DEF := build/ssw/6_final.def
EARLY_STAGE := 4_cts

# Leaves of 8 flops at most, driven by inverters sized for their load, with a
# slew aim that keeps the clock pins under 150 ps at the typical corner
CTS_LEAF_CELLS := sg13g2_inv_2 sg13g2_inv_4
CTS_LEAF_SLEW := 0.18

# Size up an inv_2 leaf driver whose leaf spans over 150 um, which with
# 8 clock pins is more load than it drives within the slew
CTS_WIDE_LEAF := 150

# Inverters alone above the leaves, whose one stage switches less than a
# buffer's two
CTS_TREE_CELLS := sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8

# Skew limit of 0.4 ns, twice the base's, against the 0.6 ns of the measure
# with the SRAM clock pins. The tree builder still balances the tree, since
# skew on purpose would move registers further than their paths allow; a
# limit of 0.75 ns built the same tree.
CTS_MAX_SKEW := 0.4

# Clock nets above the leaves on Metal4 and Metal5, whose horizontal wire
# carries half the capacitance of Metal3's
CLOCK_LAYERS := Metal4-Metal5

# Hold repair on the global routes is followed by a slew repair, which keeps
# the scan enable tree under the limit, and by a second hold repair for what
# the slew repair took from the SRAM inputs
LATE_SLEW_REPAIR := 1
LATE_HOLD_REPAIR := 1

