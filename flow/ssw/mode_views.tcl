# Constraints and abstract of ssw for one mode

source flow/ssw/setup.tcl
set mode $::env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir
load_stage 6_final

# Write the mode's constraints as they apply to the built tree
set ::clock_tree_built 1
read_sdc constraints/ssw_$mode.sdc
foreach extra_sdc [split [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : ""}]] {
  if {$extra_sdc ne ""} { read_sdc $extra_sdc }
}
set_propagated_clock [all_clocks]
write_sdc $views_dir/ssw_$mode.sdc

# Write the abstract once, with the functional mode
if {$mode eq "func"} {
  write_abstract_lef $views_dir/ssw.lef
}
puts "views: wrote the $mode view"
