# Final layout of ssw

source flow/ssw/setup.tcl
load_corners 5_2_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the empty sites with plain fill cells. Decap cells are left out, since
# they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check supplies and wiring of the final layout
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# Save before any extraction, which drops the router's patches. The netlist
# leaves out the fill cells, which hold no logic.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/6_final.v

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_clock_latency -corner slow
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
