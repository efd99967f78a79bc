# Compact derivative revision A1 layout and constraints
[files]
synth = "build/ssw_compact_a1/1_synth.v"
def = "build/ssw_compact_a1/6_final.def"
gds = "build/ssw_compact_a1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

# A metal-only change of revision A0's signed-off database: the same cells
# in the same places, fill included, and Metal5 and everything above it
[frozen]
start = "build/ssw_compact/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision A1 rewires spare cells of revision A0 in Metal1 to Metal4 and their vias only"
