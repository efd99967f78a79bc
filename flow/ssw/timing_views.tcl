# Timing views of ssw at one corner

source flow/ssw/setup.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read the corner's libraries and the final layout
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib macro_lib
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/$macro_lib.lib
read_db $build_dir/6_final.odb

# Constrain the block as its user sees it. The port drivers are left out,
# because the model would count the clock driver into every arc.
set model_sdc $views_dir/ssw_func_model.sdc
set sdc_text [read [set file [open constraints/ssw_func.sdc]]]
close $file
set file [open $model_sdc w]
puts -nonewline $file [string map {"source constraints/ssw_drivers.sdc" ""} $sdc_text]
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
foreach extra_sdc [split [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : ""}]] {
  if {$extra_sdc ne ""} { read_sdc $extra_sdc }
}
set_propagated_clock [all_clocks]

# Read the corner's parasitics, scaled from the one extraction
read_spef $views_dir/ssw_$corner.spef

# Write the block as one Liberty cell
write_timing_model -library_name ssw_$corner $views_dir/ssw_$corner.lib
puts "views: wrote ssw_$corner.lib"
