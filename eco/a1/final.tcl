# Revision A1 final layout of the compact

source flow/ssw/setup.tcl
define_corners slow fast
read_liberty -corner slow $stdcell_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_stdcell_lib
read_liberty -corner fast $fast_sram_lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $build_dir/8_4_route.def
router_settings
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Check cells, supplies and wiring of the final layout
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# Save the database, its DEF and the netlist without fill
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/6_final.v

# Report timing on the extracted wires, the register file's clock gate too
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_latency -corner slow
report_corner_slacks
report_checks -path_delay max -to [get_pins u_cg_regs.u_cg/GATE] -corner slow -format full_clock_expanded
report_checks -path_delay min -to [get_pins u_cg_regs.u_cg/GATE] -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the pins over 0.7 ns, which the sign-off's larger wire capacitance
# at the slow corner can take over the 0.8 ns limit
set_max_transition 0.7 [current_design]
puts "eco: pins over 0.7 ns of transition"
report_check_types -max_slew -violators
