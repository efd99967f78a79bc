# Routing of the A1 changed nets

source flow/ssw/setup.tcl
set start [clock seconds]
load_stage ""
read_def $::env(A1_SCRATCH_DEF)
router_settings
set block [ord::get_db_block]

# Read the changed nets, whose DEF names escape the bus brackets
set changed {}
set list [open $::env(A1_CHANGED)]
foreach line [split [read $list] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} { lappend changed [string map {\\ ""} $name] }
}
close $list

# Stop unless the changed nets are the only regular nets
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr regular }
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    puts "route_changed: FAIL: $name is not a regular net of the scratch DEF"
    exit 1
  }
}
if {$regular != [llength $changed]} {
  puts "route_changed: FAIL: $regular regular nets in the scratch DEF for [llength $changed] changed nets"
  exit 1
}
set cells [llength [$block getInsts]]
puts "route_changed: [llength $changed] changed nets among $cells cells, read in [expr {[clock seconds] - $start}] s"

# Route on the gcells with the flow's adjustments, below Metal5. A spare
# flop's new clock net is routed on the same layers.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose
puts "route_changed: global route done at [expr {[clock seconds] - $start}] s"

# Route on the tracks with the router's options for a metal-only change,
# which cure antennas by metal bridges and add no diode and no repeater
set drc_report $::env(A1_ROUTE_DRC)
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -output_drc $drc_report -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)
puts "route_changed: detailed route done at [expr {[clock seconds] - $start}] s"

# Count the markers that the router left
set markers 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $report
puts "route_changed: $markers routing violations"

# Check the antenna rules on each changed net
set antennas 0
foreach name $changed {
  incr antennas [check_antennas -net $name]
}
puts "route_changed: $antennas antenna violations on the changed nets"

# Stop if the router added or removed a cell
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells} {
  puts "route_changed: FAIL: $cells cells before routing and $cells_after after"
  exit 1
}

write_def $::env(A1_ROUTED_DEF)
puts "route_changed: wrote $::env(A1_ROUTED_DEF) in [expr {[clock seconds] - $start}] s"
if {$markers > 0 || $antennas > 0} {
  puts "route_changed: FAIL: the changed nets are not clean"
  exit 1
}
