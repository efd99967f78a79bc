# Synthesis of ssw

# Read the arguments
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set_thread_count 8

# Read the libraries
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Keep scan flops, latches and layout-only cells out of the mapping
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep every register of the text, with its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Optimize across units but keep unit names on every cell
set_keep_hierarchy -all -across

# Gate register enables with the scan-enabled gate
set_clock_gating -cells sg13g2_slgcp_1

# Read the design
read_rtl -top ssw {*}$rtl_files
link_design ssw
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
synthesize
write_netlist -flat -paths $out_dir/ssw.v
report_results
report_design_area
report_cell_usage

# Count cells and area by unit
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [split $name ./]
  set unit [lindex $path 0]
  if {[string match {g_*} $unit]} { set unit [join [lrange $path 0 1] .] }
  if {![regexp {^(u_|g_)} $unit]} { set unit (top) }
  dict incr units $unit
  dict lappend unit_area $unit [get_property $cell area]
}
set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-30s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  set area 0.0
  foreach value [dict get $unit_area $unit] { set area [expr {$area + $value}] }
  puts $report [format "%-30s %8d %12.1f" $unit [dict get $units $unit] $area]
}
close $report
