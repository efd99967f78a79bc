# Placement picture of ssw

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Mark the spare cells and name their clusters, if asked
set marks ""
if {[info exists ::env(PICTURE_SPARES)]} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} continue
    append marks "gui::highlight_inst {[$inst getName]} 0\n"
    dict lappend clusters $cluster [$inst getLocation]
  }
  dict for {cluster places} $clusters {
    lassign [lindex $places 0] x y
    append marks "gui::add_label [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 14}] $cluster center yellow 14\n"
  }
}

# Draw cells, SRAMs and pins without the grid
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$die_height / 700.0}]
gui::show "gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  $marks
  save_image -resolution $resolution $::env(PICTURE_PNG)" false
