# Detailed routing of ssw

source flow/ssw/setup.tcl
load_corners 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Route on the tracks and cure the antennas left
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $build_dir/5_2_route_drc.rpt -verbose 1
check_antennas

save_stage 5_2_detail_route
