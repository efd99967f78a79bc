# Settings of every level, with the base's values. A level's own file,
# read after this one, sets only what differs.

# Core clock period, ns, and the margins file read after each mode's SDC
CLK_PERIOD := 7.2727
LEVEL_SDC :=

# Die: derived from the synthesized area at 54% unless a height is given
FLOORPLAN_DIE_HEIGHT :=
# Core margin at the east and west die edges, in sites
FLOORPLAN_MARGIN_SITES := 20
# Pins: placed by edge, or as a pin table has them, or copied from a layout DEF
PINS_TABLE :=
PINS_BASE_DEF :=

# SRAMs: channel between neighbours in a row and the halo round each, um
SRAM_CHANNEL := 30.0
SRAM_HALO := 5.0

# Grid: Metal5 and TopMetal1 strap pitches and offsets, and the Metal5
# pitch over the SRAMs, um
PDN_METAL5_PITCH := 49.14
PDN_TOP_PITCH := 75.6
PDN_TOP_OFFSET := 30.0
PDN_SRAM_METAL5_PITCH := 20.16

# Global placement: target density and the padding of every cell in sites
PLACE_DENSITY := 0.65
PLACE_PADDING := 1
# Further options of global placement
PLACE_OPTIONS :=
# Masters padded by the given sites each side in global placement
PAD_MASTERS :=
PAD_MASTER_SITES := 1

# Scan chains: stripes (vertical stripes of equal count, each a snake of
# 20 um bands) or pins (wedges round the scan pins, each chain from the flop
# nearest its scan_in pin out and back to the flop nearest its scan_out pin)
SCAN_ORDER := stripes

# Clock each SRAM this many tree levels ahead of the registers at its pins
SRAM_CLOCK_ADVANCE := 0

# Repair slew again after the hold repair on the global routes, and hold
# once more after that: 0 or 1
LATE_SLEW_REPAIR := 0
LATE_HOLD_REPAIR := 0

# Bounds of the utilization measure
UTILIZATION_BOUND :=

# Further options of the floorplan check
FLOORPLAN_CHECK_ARGS :=

# Partial placement blockages, in percent of the rows that cells may fill:
# over the pocket of the west strip beside the south SRAM row, and over a
# square of the given side, um, at the trunk end in the die's centre. Empty
# for none.
POCKET_DENSITY :=
TRUNK_DENSITY :=
TRUNK_BLOCKAGE_SIZE := 60

# Spare cell clusters: columns and rows of the grid over the core, empty
# for none, and the masters of one cluster with their counts
SPARE_GRID :=
# Clusters of the same mix placed after global placement beside the
# registers that these name patterns match, for none 0
SPARE_REGISTER_CLUSTERS := 0
SPARE_REGISTERS :=
SPARE_MIX := sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 \
  sg13g2_o21ai_1 1 sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_buf_4 1 sg13g2_buf_2 1 sg13g2_inv_4 1 \
  sg13g2_inv_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_antennanp 1 sg13g2_tielo 5 sg13g2_tiehi 1

# Placement: empty to place the level's own netlist, or a level whose placed
# database, with its netlist and floorplan, the level takes as it is
PLACEMENT_LEVEL :=

# Clock tree: sinks per leaf, longest run between tree cells in um, and the
# skew limit in ns
CTS_CLUSTER_SIZE := 8
CTS_BUFFER_DISTANCE := 160
CTS_MAX_SKEW := 0.2
# Span in um of the sinks and driver of a leaf, over which an inv_2 or
# buf_2 leaf driver is sized up to _4; empty to keep the tree builder's sizes
CTS_WIDE_LEAF :=
# Cells that drive the leaves and cells of the tree above them, and the slew
# that the leaves aim at on the register clock pins in ns; empty for the tree
# builder's own choice
CTS_LEAF_CELLS :=
CTS_TREE_CELLS :=
CTS_LEAF_SLEW :=

# Routing layers of the clock nets above the leaves
CLOCK_LAYERS := Metal2-Metal5

# First stage that differs from the level's placement source, which the early
# sign-off and the proof of CI read
EARLY_STAGE := 3_3_detail_place
