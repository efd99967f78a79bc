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

# Pad the masters whose pins crowd the routes where a level's congestion
# map shows them
if {$::env(PAD_MASTERS) ne ""} {
  set_placement_padding -masters [get_lib_cells $::env(PAD_MASTERS)] \
    -left $::env(PAD_MASTER_SITES) -right $::env(PAD_MASTER_SITES)
  set padded 0
  foreach master $::env(PAD_MASTERS) {
    incr padded [llength [get_cells -filter "ref_name == $master" *]]
  }
  puts "timing: $padded cells of [llength $::env(PAD_MASTERS)] masters padded"
}

# Spread the cells with timing weights, at the level's target density and
# padding
global_placement -timing_driven {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# Fix the register clusters of a level that carries them where global
# placement put their registers
if {$::env(SPARE_REGISTER_CLUSTERS) > 0} {
  place_register_clusters $::env(SPARE_REGISTER_CLUSTERS) $::env(SPARE_REGISTERS) $::env(SPARE_MIX)
}

# Report timing at the spread placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
