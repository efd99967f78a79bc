# Global placement of ssw

source flow/ssw/setup.tcl
load_stage 2_5_pdn
read_sdc constraints/ssw_func.sdc
set_routing_layers -signal $routing_layers -clock $routing_layers

# Drop the buffers that synthesis put in, since timing-driven placement
# sizes and buffers the nets again from real distances.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
puts "timing: $buffers_before synthesis buffers, $buffers_after kept"

# Spread the cells with timing weights
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Report timing at the spread placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
