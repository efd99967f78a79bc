# Global placement of ssw

source flow/ssw/setup.tcl
load_stage 2_5_pdn
read_constraints
set_routing_layers -signal $routing_layers -clock $routing_layers

# Drop the buffers that synthesis put in, since timing-driven placement
# sizes and buffers the nets again from real distances.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
puts "timing: $buffers_before synthesis buffers, $buffers_after kept"

# Give every tie load its own tie cell, so that timing-driven placement does
# not buffer the constant nets of the flops without a reset as trees
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# Spread the cells with timing weights
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# Report timing at the spread placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
