# Stepping B routing of ssw

source eco/setup.tcl
load_eco $build_dir 7_1_repair
set_routing_layers -signal $routing_layers -clock $routing_layers

# Wire the nets that the repair opened, around the base's wires
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $build_dir/7_2_route_drc.rpt -verbose 1
check_antennas

# Count the markers that the router left
set markers 0
set report [open $build_dir/7_2_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "eco: $markers routing violations left"

save_stage 7_2_route
