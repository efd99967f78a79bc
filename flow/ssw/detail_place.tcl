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
