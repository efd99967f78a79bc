# Stepping B routing of ssw

source eco/setup.tcl
load_eco $build_dir 7_1_repair
set_routing_layers -signal $routing_layers -clock $routing_layers

# Wire the nets that the repair opened, around the base's wires
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $build_dir/7_2_route_drc.rpt -verbose 1
check_antennas

save_stage 7_2_route
