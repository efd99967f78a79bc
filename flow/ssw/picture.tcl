# Placement picture of ssw

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs and pins without the grid
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$die_height / 700.0}]
gui::show "gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -resolution $resolution $::env(PICTURE_PNG)" false
