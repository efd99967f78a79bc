# Base level of ssw at 137.5 MHz

# The outline and pins of release 1.4, so that the block keeps its place
# and abstract on the chip
FLOORPLAN_DIE_HEIGHT := 1205.82
PINS_TABLE := flow/ssw/pins/ssw.txt
