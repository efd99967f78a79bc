# Compact derivative of ssw at 137.5 MHz, in a 3:2 slot of at most 1.67 mm2
# at about 70% starting utilization. The plan's section "Compact derivative"
# derives each figure below.

# The margins of first-silicon correlation from the first layout
LEVEL_SDC := constraints/ssw_correlated.sdc

# 279 rows high; the die follows at 3:2, 1,581.93 x 1,054.62 um
FLOORPLAN_DIE_HEIGHT := 1054.62

# East and west core margins of 10 sites, 4.8 um, so that the core of
# 1,572.00 x 1,031.94 um holds the repaired RTL's cells and SRAMs at 70.3%
FLOORPLAN_MARGIN_SITES := 10

# The pins of release 1.4, so that A0 keeps its abstract on the chip
PINS_TABLE := flow/ssw/pins/ssw_compact.txt

# TopMetal1 straps at twice the base's pitch: their via stacks to the rails
# then take about 5.6% of the vertical Metal2 and Metal4 tracks, not 11%
PDN_TOP_PITCH := 151.2

# Place at the level's own density, without padding across the block
PLACE_DENSITY := 0.9
PLACE_PADDING := 0

# Chains run from the flop nearest scan_in out and back to scan_out
SCAN_ORDER := pins

# Hold repair on the global routes is followed by a slew repair
LATE_SLEW_REPAIR := 1

# Report the floorplan's utilization against 70%, half a point either way
UTILIZATION_BOUND := --target 70 --tolerance 0.5

# Hold the floorplan check to the level's die, target and chain ends, and
# count the spare cells, which no step may use, remove or resize
SPARE_CHECK_ARGS = --spares spare_ --spare-clusters 40 --spare-mix '$(SPARE_MIX)' --spare-distance 200
FLOORPLAN_CHECK_ARGS = --utilization 0.70 --tolerance 0.005 --die-height 1054.62 --max-die-area 1670000 --chain-ends \
  $(SPARE_CHECK_ARGS) --spares-unused

# Keep half the rows free at the trunk end, where the root clock gates, the
# clock roots and the gate enables meet; run 18 overflowed there
TRUNK_DENSITY := 50

# Spare cells for the metal-only changes of later revisions: 38 clusters on
# a staggered grid of five rows of 8 and 7, 223 um apart in a row and 224 um
# between rows, so that every point of the rows lies within about 180 um of
# one
SPARE_GRID := 7 5

# Two more clusters beside the read data registers, where a metal revision
# splices the read value of each new register: the grid leaves at most
# three mux2 and xor2 cells within reach of them, and the read data paths
# from the bridge's held address take most of their 7.2 ns bound
SPARE_REGISTER_CLUSTERS := 2
SPARE_REGISTERS := u_regs.resp_rdata* u_regs.resp_error*
