# Low-power level layout and constraints
[files]
synth = "build/ssw_lp/1_synth.v"
def = "build/ssw_lp/6_final.def"
gds = "build/ssw_lp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

# The level takes the base's place on the chip, so the chip can take either
# one
[frozen]
start = "build/ssw/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power level is a new clock tree and routing on the base's placement, and must drop into the base's outline with the base's pins"
