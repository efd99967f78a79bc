# Transitions of ssw by net class

set run $::env(RECORD_RUN)
set corner $::env(RECORD_CORNER)
set mode $::env(RECORD_MODE)
set out_dir $::env(RECORD_OUT)
set bars {0.8 1.0}
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
file mkdir $out_dir

proc say {message} {
  puts "slew_record: $message"
  flush stdout
}

proc fail {message} {
  say "FAIL: $message"
  exit 1
}

# Read the corner, the signed-off netlist and its parasitics
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
foreach file [concat $::env(RECORD_LIBS) [list $netlist $spef]] {
  if {![file readable $file]} { fail "cannot read $file" }
}
set started [clock seconds]
foreach library $::env(RECORD_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design ssw
read_spef $spef
say "read $netlist and $spef in [expr {[clock seconds] - $started}] s"

# Check that every driver with a load carries extracted wires, whole. The
# two unread address bits (apb_addr[1:0]) and the tie cells of spares whose
# every load a metal revision took have no load and no wire. A driver's own
# pin is no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
      -> listed partial_count partial]} {
  fail "cannot read the parasitic annotation"
}
set partial_drivers {}
foreach line [split $partial "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} { lappend partial_drivers $name }
}
if {[llength $partial_drivers] != $partial_count} { fail "cannot read the $partial_count partially annotated drivers" }
proc driver_net {name} {
  if {[llength [get_ports -quiet $name]]} { return [get_nets -quiet $name] }
  return [get_nets -quiet -of_objects [get_pins $name]]
}
set bare {}
foreach name $listed {
  set net [driver_net $name]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0 || ([llength [get_ports -quiet $name]] == 0 && [llength [get_ports -quiet -of_objects $net]] > 0)} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} { fail "[llength $bare] loaded drivers have no parasitics from $spef, first [lindex $bare 0]" }
if {$partial_count > 0} { fail "$partial_count drivers have partial parasitics from $spef, first [lindex $partial_drivers 0]" }

# Read the mode's constraints with the tree built. The SPEF is read again
# because the port budgets ask for arrivals, after which the timer keeps the
# nets' reduced models and misses the later port loads.
set ::clock_tree_built 1
source constraints/ssw_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
say "constraints read, [expr {[clock seconds] - $started}] s"

# Collect every pin with its slew, net, cell and direction
set pins {}
foreach pin [get_pins *] {
  set net [get_net -of_objects $pin]
  if {$net in {"" NULL}} continue
  set name [get_full_name $pin]
  set net_name [get_full_name $net]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set direction [get_property $pin direction]
  set slew($name) [get_property $pin slew_max]
  set pin_cell($name) $cell
  set pin_net($name) $net_name
  lappend net_pins($net_name) $name
  if {[sta::is_clock $pin]} { set clock_net($net_name) 1 }
  if {$direction eq "output"} {
    set driver($net_name) $name
    lappend outputs([file dirname $name]) $net_name
  } elseif {$cell eq $sram_master} {
    set sram_net($net_name) 1
  }
  lappend pins $name
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} continue
  set slew($name) [get_property $port slew_max]
  set pin_cell($name) port
  set pin_net($name) $name
  set port_net($name) 1
  lappend net_pins($name) $name
  if {[get_property $port direction] eq "input"} { set driver($name) $name }
  lappend pins $name
}
if {[llength $pins] == 0} { fail "no pins read" }
say "[llength $pins] pins on [array size net_pins] nets, [expr {[clock seconds] - $started}] s"

# Walk each buffer tree from its root net and count its sinks
proc buffering {cell} {
  regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $cell
}
proc tree {root} {
  global net_pins pin_cell driver outputs
  set nets [list $root]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach name $net_pins([lindex $nets $index]) {
      if {[info exists driver([lindex $nets $index])] && $driver([lindex $nets $index]) eq $name} continue
      set instance [file dirname $name]
      if {[buffering $pin_cell($name)] && [info exists outputs($instance)]} {
        lappend nets {*}$outputs($instance)
      } else {
        lappend sinks $name
      }
    }
  }
  list $nets $sinks
}

# Class each net by the tree it belongs to, the root deciding. A port's own
# input buffer counts with the port, because hold repair may have made it a
# delay cell with a long output.
set reset_units {u_core_reset. u_apb_reset.}
foreach net_name [array names net_pins] {
  if {[info exists driver($net_name)] && [buffering $pin_cell($driver($net_name))]} continue
  lassign [tree $net_name] nets sinks
  set resets [llength [lsearch -all -glob $sinks */RESET_B]]
  set root_driver [expr {[info exists driver($net_name)] ? $driver($net_name) : ""}]
  set class other
  if {[llength [lmap tree_net $nets { if {[info exists clock_net($tree_net)]} { set tree_net } else continue }]] > 0} {
    set class clock
  } elseif {$net_name in {rst_n presetn} || [string match sg13g2_tie* [expr {$root_driver eq "" ? "" : $pin_cell($root_driver)}]]
            || 2 * $resets > [llength $sinks]} {
    set class reset
  } else {
    foreach unit $reset_units {
      if {[string first $unit $root_driver] == 0} { set class reset }
    }
  }
  if {$class eq "other" && [llength $sinks] >= 32 && [llength $nets] > 1} { set class fanout }
  foreach tree_net $nets {
    set net_class($tree_net) $class
  }
}
foreach net_name [array names net_pins] {
  if {![info exists net_class($net_name)]} { set net_class($net_name) other }
  if {$net_class($net_name) in {clock reset}} continue
  if {[info exists sram_net($net_name)]} {
    set net_class($net_name) sram
  } elseif {[info exists port_net($net_name)]} {
    set net_class($net_name) port
  }
}
foreach net_name [array names port_net] {
  foreach name $net_pins($net_name) {
    set instance [file dirname $name]
    if {$name ne $net_name && [buffering $pin_cell($name)] && [info exists outputs($instance)]} {
      foreach buffered $outputs($instance) {
        if {$net_class($buffered) ni {clock reset sram}} { set net_class($buffered) port }
      }
    }
  }
}

# Count the pins over each bar by class
set labels {reset {reset and tie} sram {SRAM inputs} fanout {high-fanout enables and selects} clock clock port ports other other}
foreach {class label} $labels {
  set count($class) 0
  set worst($class) {0 -}
  foreach bar $bars { set over($class,$bar) 0 }
}
foreach name $pins {
  set class $net_class($pin_net($name))
  incr count($class)
  foreach bar $bars {
    if {$slew($name) > $bar} { incr over($class,$bar) }
  }
  if {$slew($name) > [lindex $worst($class) 0]} { set worst($class) [list $slew($name) $name] }
}

# Find the least margin to a Liberty limit, which falls on an SRAM input,
# with the bar out of the way
set_max_transition 100 [current_design]
with_output_to_variable least { report_check_types -max_slew -no_line_splits -digits 4 }
if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $least -> \
        least_pin least_limit least_slew least_slack]} {
  fail "cannot read the timer's slew check"
}
with_output_to_variable violators { report_check_types -max_slew -violators -max_count 1000000 -no_line_splits }
set library_over [regexp -all -line {\(VIOLATED\)$} $violators]

# Cross-check the count over 0.8 ns with the timer's own check at that bar,
# leaving out pins that only break a lower Liberty limit
set_max_transition 0.8 [current_design]
with_output_to_variable violators { report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 4 }
set_max_transition 1.2 [current_design]
set timer_count 0
foreach {line limit} [regexp -all -line -inline {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
  if {$limit >= 0.8} { incr timer_count }
}
set counted 0
foreach {class label} $labels { incr counted $over($class,0.8) }
if {$timer_count != $counted} {
  fail "the timer lists $timer_count pins over 0.8 ns, this count gives $counted"
}

# Write the table and the worst pins
set report [open $out_dir/slew_$mode\_$corner.txt w]
set lines [list "$mode $corner, [llength $pins] pins, netlist $netlist, parasitics $spef"]
lappend lines [format "%-34s %8s %7s %7s %9s  %s" class pins ">0.8" ">1.0" "worst" "worst pin"]
foreach {class label} $labels {
  lappend lines [format "%-34s %8d %7d %7d %9.3f  %s" $label $count($class) $over($class,0.8) $over($class,1.0) \
    {*}$worst($class)]
}
lappend lines [format "pins over their Liberty limit: %d, least margin %.3f ns at %s (%.3f ns against %.3f ns)" \
  $library_over $least_slack $least_pin $least_slew $least_limit]
lappend lines "timer's own check with the bar at 0.8 ns: $timer_count pins"
lappend lines "worst pins:"
set ranked [lsort -real -decreasing -index 0 [lmap name $pins { list $slew($name) $name }]]
foreach entry [lrange $ranked 0 19] {
  lassign $entry pin_slew name
  lappend lines [format "  %.3f  %-32s %-22s %-34s %s" $pin_slew [dict get $labels $net_class($pin_net($name))] \
    $pin_cell($name) $name $pin_net($name)]
}
foreach line $lines {
  say $line
  puts $report $line
}
close $report
say "wrote $out_dir/slew_$mode\_$corner.txt in [expr {[clock seconds] - $started}] s"
