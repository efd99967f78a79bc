# Detailed placement of ssw

source flow/ssw/setup.tcl
load_stage 3_2_scan_stitch
read_constraints
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

# Rebuild the scan_en tree. Timing-driven placement buffered the net while
# it was held constant and strung its branches across the die, which leaves
# slow edges at the scan enable pins once routed. Every scan enable pin goes
# back onto the port's net, and repair_design builds the tree anew by place.
set block [ord::get_db_block]
set scan_net [$block findNet scan_en]
set repeaters {}
set moved 0
set pending [list [list $scan_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend repeaters $inst
      set output [lindex [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
      lappend pending [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    } elseif {[[$term getMTerm] getName] eq "SCE" && !$inverted && $net ne $scan_net} {
      $term disconnect
      $term connect $scan_net
      incr moved
    }
  }
}
set removed 0
foreach inst [lreverse $repeaters] {
  set output [lindex [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
  set net [$output getNet]
  if {[llength [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "timing: $moved scan enable pins moved back to scan_en, $removed of [llength $repeaters] repeaters removed"

# Buffer every port that switches, then high-fanout nets, and fix slew and
# load. The test ports are freed for both steps so that scan_en, held
# constant in mission mode, gets its tree and the gated scan outputs their
# buffers.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Find the scan data pins, and the scan output gates' inputs, that a net
# reaches through buffers
proc scan_data_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set loads [concat $loads [scan_data_loads [[$inst findITerm X] getNet]]]
    } elseif {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
      lappend loads $term
    }
  }
  return $loads
}

# Measure from a flop's origin to a port's pin centre
proc pin_distance {inst port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  lassign [$inst getLocation] x y
  expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}
}

# Take each chain's ends again after legalization, which can move a flop
# nearer a scan pin than the end that was stitched at global placement.
# The end and the nearer flop trade places in the chain. Every flop of the
# chain within 20 um of an end's distance to its pin is then locked, since
# the clock tree's legalization moved such a flop 7 um nearer than the end.
set end_margin 20.0
set locked 0
if {$::env(SCAN_ORDER) eq "pins"} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [scan_data_loads $head_net]
    set flops {}
    while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SCD"} {
      set flop [[lindex $loads 0] getInst]
      if {[llength $flops] == 0} { set head_net [[lindex $loads 0] getNet] }
      lappend flops $flop
      set loads [scan_data_loads [[$flop findITerm Q] getNet]]
    }
    if {[llength $loads] != 1} { error "chain $chain is broken after [llength $flops] flops" }
    set out_pin [lindex $loads 0]
    set order $flops
    set nearest [lindex [lsort -real -index 0 [lmap flop $order {list [pin_distance $flop "scan_in\[$chain\]"] $flop}]] 0 1]
    set index [lsearch -exact $order $nearest]
    set order [lreplace [lreplace $order $index $index [lindex $order 0]] 0 0 $nearest]
    set nearest [lindex [lsort -real -index 0 [lmap flop [lrange $order 1 end] {list [pin_distance $flop "scan_out\[$chain\]"] $flop}]] 0 1]
    set index [lsearch -exact $order $nearest]
    set order [lreplace [lreplace $order $index $index [lindex $order end]] end end $nearest]
    foreach {end port} [list [lindex $order 0] "scan_in\[$chain\]" [lindex $order end] "scan_out\[$chain\]"] {
      set reach [expr {[pin_distance $end $port] + [ord::microns_to_dbu $end_margin]}]
      foreach flop $order {
        if {[pin_distance $flop $port] <= $reach && [$flop getPlacementStatus] ne "LOCKED"} {
          $flop setPlacementStatus LOCKED
          incr locked
        }
      }
    }
    if {$order eq $flops} continue

    # Stitch the links that changed
    set relinked 0
    set source $head_net
    foreach flop $order {
      set term [$flop findITerm SCD]
      if {$term ni [scan_data_loads $source]} {
        $term disconnect
        $term connect $source
        incr relinked
      }
      set source [[$flop findITerm Q] getNet]
    }
    if {$out_pin ni [scan_data_loads $source]} {
      $out_pin disconnect
      $out_pin connect $source
      incr relinked
    }
    puts [format "scan: chain %d ends taken again after legalization, from %s to %s, %d links changed" $chain \
      [[lindex $order 0] getName] [[lindex $order end] getName] $relinked]
  }
  puts "scan: [remove_unloaded] unloaded buffers removed"
  puts "scan: $locked flops near the chain ends locked in place"
}

# Check the supplies reach every cell and SRAM
check_power_grid -net VDD
check_power_grid -net VSS

# Report area and slow-corner timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Group the 20 worst setup paths by the units they start and end in
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return "port [get_full_name $pin]" }
  set path [split [get_full_name $pin] ./]
  if {[string match {g_*} [lindex $path 0]]} { return [join [lrange $path 0 1] .] }
  lindex $path 0
}
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set groups {}
foreach path_end [lrange $worst 0 19] {
  set key [list [unit_of [$path_end startpoint]] [unit_of [$path_end pin]]]
  dict lappend groups $key [expr {[$path_end slack] * 1e9}]
}
set report [open $build_dir/3_3_worst_paths.txt w]
puts $report [format "%-30s %-30s %5s %10s" start end paths worst_ns]
dict for {key slacks} $groups {
  puts $report [format "%-30s %-30s %5d %10.3f" {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report
puts "timing: worst paths by unit in $build_dir/3_3_worst_paths.txt"

save_stage 3_3_detail_place
