# Common setup of the ssw flow

set_thread_count 8
set build_dir $::env(BUILD_DIR)
set design ssw

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set fast_stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Load libraries, or the saved database of the previous stage
proc load_stage {stage} {
  global build_dir kit stdcell_lib sram_lib
  read_liberty $stdcell_lib
  read_liberty $sram_lib
  if {$stage eq ""} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  } else {
    read_db $build_dir/$stage.odb
    router_settings
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Load a saved stage at the slow and the fast corner, for the steps behind the
# clock tree that repair setup and hold together
proc load_corners {stage} {
  global build_dir stdcell_lib sram_lib fast_stdcell_lib fast_sram_lib
  define_corners slow fast
  read_liberty -corner slow $stdcell_lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $fast_stdcell_lib
  read_liberty -corner fast $fast_sram_lib
  read_db $build_dir/$stage.odb
  router_settings
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Read the mission-mode constraints, then the level's own margins
proc read_constraints {} {
  read_sdc constraints/ssw_func.sdc
  foreach file $::env(LEVEL_SDC) {
    read_sdc $file
  }
}

# Apply the router's own settings, which live with the tool commands
proc router_settings {} {
  if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
}

# Report the worst setup and hold slack at each corner
proc report_corner_slacks {} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts "timing: $corner $check worst slack [format %.3f [expr {[$path slack] * 1e9}]] at [get_full_name [$path pin]]"
    }
  }
  report_tns -max
  report_tns -min
}

# Save the database, a DEF view and the netlist of a stage
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
  puts "saved $build_dir/$stage.odb"
}

# Signals route on Metal2 to Metal5 and leave Metal1 to the cells. Clock
# nets above the leaves take the level's layers.
set routing_layers Metal2-Metal5
set clock_layers $routing_layers
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set clock_layers $::env(CLOCK_LAYERS)
}

# SRAM columns: the east column is flush with the core's east edge and the
# others follow westward with a channel between neighbors.
set sram_channel $::env(SRAM_CHANNEL)
proc sram_columns {} {
  global sram_master sram_channel
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
  set east [ord::dbu_to_microns [$core xMax]]
  set columns {}
  for {set column 2} {$column >= 0} {incr column -1} {
    set columns [linsert $columns 0 [expr {$east - (3 - $column) * $width - (2 - $column) * $sram_channel}]]
  }
  return $columns
}

# Remove buffers and tie cells whose outputs drive nothing, apart from spare
# cells
proc remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} continue
      if {[string match spare_c* [$inst getName]]} continue
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
        break
      }
    }
  }
  return $removed
}

# Spare cell clusters
source flow/ssw/spares.tcl
