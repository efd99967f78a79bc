# Base level of ssw at 137.5 MHz

CLK_PERIOD := 7.2727
LEVEL_SDC :=

# Size the die from the synthesized area and place the pins by side
FLOORPLAN_DIE_HEIGHT :=
PINS_BASE_DEF :=

# Clock the SRAMs with the registers at their pins
SRAM_CLOCK_ADVANCE := 0

# Hold the floorplan to the 54% target
UTILIZATION_BOUND :=
