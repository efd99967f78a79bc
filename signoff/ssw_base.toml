# Base revision layout and constraints
[files]
synth = "build/ssw/1_synth.v"
def = "build/ssw/6_final.def"
gds = "build/ssw/6_final.gds"

[timing]
max_slew_ns = 1.2              # base revision; stepping B sets 0.8

[[mode]]
name = "func"
sdc = ["constraints/ssw_func.sdc"]
vars = { CLK_PERIOD = "7.2727" }

[[mode]]
name = "shift"
sdc = ["constraints/ssw_shift.sdc"]
vars = { CLK_PERIOD = "7.2727" }
