# 156.25 MHz grade of ssw

CLK_PERIOD := 6.4
LEVEL_SDC := constraints/ssw_correlated.sdc

# Take the base's die, so that the grade drops into the base's place
FLOORPLAN_DIE_HEIGHT := 1205.82
PINS_BASE_DEF := build/ssw/2_2_pins.def
FLOORPLAN_BASE_DEF := build/ssw/6_final.def

# Clock each SRAM two tree levels ahead of the registers at its pins
SRAM_CLOCK_ADVANCE := 2

# Bound the floorplan's utilization, a result of the grade's synthesis
UTILIZATION_BOUND := --maximum 60

# Repair slew after the hold repair on the global routes, as the compact
# does: at the grade's 0.8 ns limit the extracted wires of a long scan hop
# took a buf_1 to 0.86 ns, which the placement estimate had met
LATE_SLEW_REPAIR := 1
