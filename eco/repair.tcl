# Stepping B repair of ssw

source eco/setup.tcl
load_eco $base_dir 6_final
set block [ord::get_db_block]
set base_record [placement_record]
set instance_count [llength [lmap inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set inst
}]]
puts "eco: base holds $instance_count instances besides fill"

# Take the fill cells out, and keep their places to lay them again where
# nothing new stands
set fill_file [open $build_dir/base_fill.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master]} continue
  puts $fill_file [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
}
close $fill_file
remove_fillers

# Open an incremental global route with the base flow's layer settings
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Time the base on its extracted wires under the stepping B margins
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/7_1_base.spef
read_spef $build_dir/7_1_base.spef
puts "eco: base under stepping B constraints"
report_corner_slacks
report_check_types -max_slew -max_capacitance -violators

# Keep the clock tree as it is: its nets, buffers and gates
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set_dont_touch [get_cells [[$term getInst] getName]] }
  }
}
puts "eco: $clock_nets clock nets held"

# Repair slew below the stepping B limit, then hold at both corners. The
# margins cover the gap between this extraction and the sign-off's, which
# doc/plan.rst derives from the base's run records. scan_en is freed, as in
# the base flow, so that the shift paths and its own tree are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells around the base cells, which stay put
set touched [touched_instances $base_record]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[lsearch -exact [dict get $touched resized] $inst] >= 0} continue
  if {![dict exists $base_record [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route them
# again on the open global route
set touched [touched_instances $base_record]
set rerouted {}
foreach kind {added resized moved} {
  foreach inst [dict get $touched $kind] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Sort the added cells by the pins they drive, through chains of added cells
set kinds [dict create]
foreach inst [dict get $touched added] {
  set output [lindex [lmap term [$inst getITerms] {if {[$term isOutputSignal]} {set term} else continue}] 0]
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set sink [$load getInst]
    if {![dict exists $base_record [$sink getName]]} continue
    set master [[$sink getMaster] getName]
    if {$master eq $sram_master} {
      set kind "SRAM [regsub {\[.*} [[$load getMTerm] getName] {}]"
    } elseif {[$sink isBlock] == 0 && [[$sink getMaster] isSequential]} {
      set kind "flop [[$load getMTerm] getName]"
    } else {
      set kind "gate"
    }
    dict incr kinds $kind
  }
}
dict for {kind count} $kinds {
  puts "eco: added cells drive $count $kind pins"
}

# Report what the ECO touched
set added [llength [dict get $touched added]]
set resized [llength [dict get $touched resized]]
set moved [llength [lmap inst [dict get $touched moved] {
  if {![dict exists $base_record [$inst getName]]} continue
  set inst
}]]
set share [expr {100.0 * ($added + $resized + $moved) / $instance_count}]
puts "eco: $added added, $resized resized, $moved moved, [format %.2f $share]% of $instance_count instances; [dict size $rerouted] nets to route again"

save_stage 7_1_repair
