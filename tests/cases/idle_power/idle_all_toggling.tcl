# Idle activity with every cell output toggling

# Toggle every standard-cell output once a clk cycle
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name != RM_IHPSG13_1P_256x32_c2_bm_bist"] -filter "direction == output"] -activity 1.0 -duty 0.5 -clock [get_clocks clk]
