# Base level of ssw at 137.5 MHz

CLK_PERIOD := 7.2727
LEVEL_SDC :=

# Size the die from the synthesized area
FLOORPLAN_DIE_HEIGHT :=

# Clock the SRAMs with the registers at their pins
SRAM_CLOCK_ADVANCE := 0
