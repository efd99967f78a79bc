# SRAM placement of ssw

source flow/ssw/setup.tcl
load_stage 2_2_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]

# Find each SRAM by its master and its wrapper's name
proc find_sram {wrapper} {
  global sram_master
  set found [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
  }] "$wrapper*"]
  if {[llength $found] != 1} {
    error "expected one $sram_master under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place the north row with its pins facing south
set columns [sram_columns]
set north_y [expr {$core_north - $sram_height}]
foreach wrapper {u_rec_ram0 u_rec_ram1 u_tab_ram_even} x $columns {
  place_macro -macro_name [find_sram $wrapper] -location [list $x $north_y] -orientation R0 -exact
}

# Place the south row mirrored so its pins face north
foreach wrapper {u_rec_ram2 u_rec_ram3 u_tab_ram_odd} x $columns {
  place_macro -macro_name [find_sram $wrapper] -location [list $x $core_south] -orientation MX -exact
}

# Fix the SRAMs and report where they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-28s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Keep cells off the SRAM edges with a hard halo
set halo $::env(SRAM_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channels between neighboring SRAMs free of logic, softly, so that
# global placement leaves their mouths to the wires into the SRAM pins.
foreach row [list $north_y $core_south] {
  foreach x [lrange $columns 1 end] {
    set x0 [expr {$x - $sram_channel}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $row] \
      [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$row + $sram_height}]]]
    $blockage setSoft
  }
}

# Cap the cell density where a level's congestion map shows a cause. The
# pocket of the west strip beside the south SRAM row is a dead end whose
# wires all leave north past the SRAM's corner, and the trunk end at the die
# centre takes the root clock gates, the clock roots and the gate enables.
set partial_blockages {}
if {$::env(POCKET_DENSITY) ne ""} {
  set sram_box [[[ord::get_db_block] findInst [find_sram u_rec_ram2]] getBBox]
  lappend partial_blockages [list pocket $::env(POCKET_DENSITY) [$core xMin] [$core yMin] \
    [expr {[$sram_box xMin] - [ord::microns_to_dbu $halo]}] [expr {[$sram_box yMax] + [ord::microns_to_dbu $halo]}]]
}
if {$::env(TRUNK_DENSITY) ne ""} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set reach [ord::microns_to_dbu [expr {$::env(TRUNK_BLOCKAGE_SIZE) / 2.0}]]
  lappend partial_blockages [list trunk $::env(TRUNK_DENSITY) [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] \
    [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]]
}
foreach entry $partial_blockages {
  lassign $entry name density x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  set area [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  puts [format "macros: %s blockage at most %s%% from (%.2f, %.2f) to (%.2f, %.2f) um, %.0f um2" $name $density \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $area]
}

# Place the spare cell clusters of a level that carries them, fixed before
# global placement
if {$::env(SPARE_GRID) ne ""} {
  place_spare_clusters {*}$::env(SPARE_GRID) $::env(SPARE_MIX)
}

save_stage 2_3_macros
