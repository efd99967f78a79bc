# Parasitics of ssw for its views

source flow/ssw/setup.tcl
set views_dir $build_dir/views
file mkdir $views_dir
load_stage 6_final

# Extract the routed wires once with the nominal rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views_dir/ssw_nominal.spef
puts "views: wrote ssw_nominal.spef"
