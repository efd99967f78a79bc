# Floorplan of ssw

source flow/ssw/setup.tcl
load_stage ""
read_verilog $build_dir/1_synth.v
link_design $design

# Sum the cell and SRAM area of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive a 3:2 core at 54% utilization, unless the level gives the die
# height, with three rows of margin at each side
set utilization 0.54
set aspect 1.5
set row_height 3.78
set site_width 0.48
set core_target [expr {($cell_area + $sram_area) / $utilization}]
if {$::env(FLOORPLAN_DIE_HEIGHT) ne ""} {
  set core_rows [expr {round($::env(FLOORPLAN_DIE_HEIGHT) / $row_height) - 6}]
} else {
  set core_rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
}
set core_height [expr {$core_rows * $row_height}]

# Keep a margin of whole rows and sites for the pins, then make the die 3:2
set margin_y [expr {3 * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($die_height * $aspect / 0.01) * 0.01}]
set margin_x [expr {$::env(FLOORPLAN_MARGIN_SITES) * $site_width}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_area [expr {$core_width * $core_height}]

puts "floorplan: cells [format %.0f $cell_area] um2 + SRAMs [format %.0f $sram_area] um2"
if {$::env(FLOORPLAN_DIE_HEIGHT) eq ""} {
  puts "floorplan: core target [format %.0f $core_target] um2 at [expr {$utilization * 100}]%"
} else {
  puts "floorplan: die height $::env(FLOORPLAN_DIE_HEIGHT) um set by the level"
}
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($core_rows rows), die [format %.2f $die_width] x [format %.2f $die_height] um"
puts "floorplan: die aspect [format %.4f [expr {$die_width / $die_height}]], utilization [format %.2f [expr {100 * ($cell_area + $sram_area) / $core_area}]]%"

# Create the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

save_stage 2_1_floorplan
