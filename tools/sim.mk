# Tool commands of the project's own checks

# Simulation: poppy, four-state, through a wrapper that takes a file list
SIM_RUN := tools/sim_run.sh

# Verilog from a placed DEF, in OpenROAD
NETLIST_WRITE_RUN = openroad -no_splash -exit -threads 2
