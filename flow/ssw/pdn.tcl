# Power grid of ssw

source flow/ssw/setup.tcl
load_stage 2_4_scan_replace

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch $::env(PDN_METAL5_PITCH)
set top_width 4.0
set top_pitch $::env(PDN_TOP_PITCH)
set top_offset $::env(PDN_TOP_OFFSET)
set sram_metal5_pitch $::env(PDN_SRAM_METAL5_PITCH)
puts "pdn: Metal1 rails $rail_width um every row (3.78 um)"
puts "pdn: Metal5 straps $metal5_width um every $metal5_pitch um, TopMetal1 straps $top_width um every $top_pitch um"
puts "pdn: strap share of Metal5 [format %.1f [expr {200 * $metal5_width / $metal5_pitch}]]%, of TopMetal1 [format %.1f [expr {200 * $top_width / $top_pitch}]]%"

# Build the core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset 1.89 -spacing 5.36
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo $::env(SRAM_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $sram_metal5_pitch -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
