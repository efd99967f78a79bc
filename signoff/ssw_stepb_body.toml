# Stepping B layout and constraints
[files]
synth = "build/ssw/1_synth.v"
def = "build/ssw_stepb/6_final.def"
gds = "build/ssw_stepb/6_final.gds"

[timing]
max_slew_ns = 0.8

# Hold uncertainty of 60 ps in both modes. An entry that names its modes
# binds ahead of the catch-all of the limits.
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.06, 0.22]

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

# The ECO starts from the base's signed-off routed database
[frozen]
start = "build/ssw/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "stepping B repairs hold and transition by cells added, resized or moved, with the clock tree, pins and outline of the base"

# At most 4% of the base's placed instances touched. The base's count is
# the ECO's less the cells that it added and plus those that it removed.
[[goal]]
figure = "touched_percent"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
