# 156.25 MHz grade layout and constraints
[files]
synth = "build/ssw_156/1_synth.v"
def = "build/ssw_156/6_final.def"
gds = "build/ssw_156/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "6.4" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc", "constraints/ssw_correlated.sdc"]
vars = { CLK_PERIOD = "6.4" }

# The grade is built afresh in the base's place, so that the chip can take
# either one
[frozen]
start = "build/ssw/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation that must drop into the base's outline with the base's pins"

# The workload runs the core clock at the grade's period
[power]
workload = "test=workload +period_ns=6.4"
