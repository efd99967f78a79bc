# Global routing of ssw

source flow/ssw/setup.tcl
load_corners 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Leave most of Metal2 and half of Metal3 to the detailed router, which pins
# and vias crowd there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route the nets on the gcell grid, with no congestion report left from an
# earlier run
file delete -force $build_dir/5_1_congestion.rpt
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Repair hold on the routed estimate, with scan_en freed for the shift paths,
# then update the routes of the nets that changed
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1

# A level can repair slew after the hold repair, which may have turned a
# slew buffer on a long net into a delay cell. The repair reads placement
# estimates: on the global routes it counts every net of seven or eight
# loads over the fanout limit of eight, which timing reports show met, and
# buffers some 1,300 of them.
if {$::env(LATE_SLEW_REPAIR)} {
  estimate_parasitics -placement
  repair_design -slew_margin 30
}
if {$::env(LATE_HOLD_REPAIR)} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.1
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep the routing guides for the congestion map
write_guides $build_dir/5_1_global_route.guide

# Protect long nets with diodes and update their routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas
check_placement -verbose

save_stage 5_1_global_route
