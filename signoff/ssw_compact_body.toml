# Compact derivative layout and constraints
[files]
synth = "build/ssw_compact/1_synth.v"
def = "build/ssw_compact/6_final.def"
gds = "build/ssw_compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "7.2727" }
