# Tool commands of the project's own measures

# Timing and power of the routed layout, in OpenROAD
MEASURE_STA_RUN = openroad -no_splash -exit -threads 4

# Workload on the routed netlist: poppy, four-state, with the cells' timing
# left out and the SRAM model in its functional form. The measure appends the
# file list, top, seed and plusargs.
POWER_SIM_RUN = poppy sim -nospecify +define+FUNCTIONAL --threads 4 --build-threads 4
