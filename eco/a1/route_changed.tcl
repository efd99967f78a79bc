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

# A tapped net's scratch port stands for its A0 wiring on that layer. The
# router judges minimum area with the port taken away, so a minimum-area
# marker of a tapped net alone that lies wholly on its port is covered by
# that A0 metal. Every other marker counts.
proc on_port {block net_name layer x1 y1 x2 y2} {
  set bterm [$block findBTerm "${net_name}__a0"]
  if {$bterm eq "NULL"} { return 0 }
  set units [$block getDbUnitsPerMicron]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {[$box xMin] <= round($x1 * $units) && round($x2 * $units) <= [$box xMax] &&
          [$box yMin] <= round($y1 * $units) && round($y2 * $units) <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Count the markers that the router left
set markers 0
set covered 0
set report [open $drc_report]
set type ""
set sources ""
while {[gets $report line] >= 0} {
  if {[regexp {violation type:\s*(.*)} $line -> type]} {
    set type [string trim $type]
    set sources ""
  } elseif {[regexp {srcs:\s*(.*)} $line -> sources]} {
  } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
               $line -> x1 y1 x2 y2 layer]} {
    if {$type eq "Min Area" && [llength $sources] == 1 && [string match "net:*" $sources] &&
        [on_port $block [string range $sources 4 end] $layer $x1 $y1 $x2 $y2]} {
      incr covered
      puts "route_changed: $type of [string range $sources 4 end] on $layer at ($x1 $y1) lies on its A0 wiring"
    } else {
      incr markers
    }
  } elseif {[string match "violation type*" $line] || [string match "*bbox*" $line]} {
    puts "route_changed: FAIL: cannot read the marker line '$line'"
    exit 1
  }
}
close $report
puts "route_changed: $markers routing violations, and $covered on the A0 wiring of tapped nets"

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
