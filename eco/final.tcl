# Stepping B final layout of ssw

source eco/setup.tcl
load_eco $build_dir 7_2_route
set block [ord::get_db_block]

# Lay the base's fill cells again where nothing new stands, in rows keyed
# by their y, then fill the gaps that are left
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $rows {
  dict set rows $y [lsort -integer -index 0 $spans]
}
set fill_file [open $build_dir/base_fill.txt]
set kept 0
set dropped 0
while {[gets $fill_file line] >= 0} {
  lassign $line name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    set spans [dict get $rows $y]
    set index [lsearch -bisect -integer -index 0 $spans $x_end]
    for {set i $index} {$i >= 0} {incr i -1} {
      lassign [lindex $spans $i] start end
      if {$end <= $x} break
      if {$start < $x_end} { set free 0; break }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
close $fill_file
puts "eco: $kept base fill cells laid again, $dropped left out where new cells stand"
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check supplies and wiring of the final layout
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas

# Save before any extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/6_final.v

# Report timing on the extracted wires under the stepping B constraints
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_clock_latency -corner slow
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators
