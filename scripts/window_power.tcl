# Standard-cell power of ssw over activity windows

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(MEASURE_DEF)
set out_dir $::env(MEASURE_OUT)
set windows $::env(MEASURE_WINDOWS)
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

proc say {message} {
  puts "window_power: $message"
  flush stdout
}

# Read the typical corner and the routed layout
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $def_file
say "read $def_file"

# Extract the routed wires at their nominal values
set started [clock seconds]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out_dir/ssw_typical.spef
read_spef $out_dir/ssw_typical.spef
say "extracted in [expr {[clock seconds] - $started}] s"

# Read the mission constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/ssw_func.sdc
set_propagated_clock [all_clocks]

# Find the driver pin of every net by name, and the input ports. The dump
# holds the block's nets, which read_vcd does not match to pins, so each
# net's activity is set on its driver.
set drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    dict set drivers [string map {\\ {}} [get_full_name $net]] $pin
  }
}
set inputs {}
foreach port [all_inputs] {
  dict set inputs [string map {\\ {}} [get_full_name $port]] $port
}
say "[dict size $drivers] driven nets, [dict size $inputs] input ports"

# Annotate the drivers with the toggles and high time of a window's nets
proc annotate {file} {
  global drivers inputs
  set handle [open $file]
  gets $handle header
  if {![regexp {^duration_s (\S+)} $header -> duration]} {
    error "$file has no duration line"
  }
  set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
  set cycles [expr {$duration / $period}]
  set annotated 0
  set unknown {}
  while {[gets $handle line] >= 0} {
    lassign $line name toggles high
    set activity [expr {$toggles / $cycles}]
    set duty [expr {min(1.0, $high / $duration)}]
    if {[dict exists $drivers $name]} {
      set_power_activity -pins [dict get $drivers $name] -activity $activity -duty $duty -clock [get_clocks clk]
      incr annotated
    } elseif {[dict exists $inputs $name]} {
      set_power_activity -input_ports [dict get $inputs $name] -activity $activity -duty $duty -clock [get_clocks clk]
      incr annotated
    } else {
      lappend unknown $name
    }
  }
  close $handle
  return [list $annotated $unknown $cycles]
}

# Report each window, standard cells apart from the SRAMs
set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] != 6} {
  say "FAIL: found [llength $srams] SRAMs, not 6"
  exit 1
}
set report [open $out_dir/window_power.txt w]
foreach window $windows {
  lassign [annotate $out_dir/${window}_activity.txt] annotated unknown cycles
  say "$window: [format %.0f $cycles] clk cycles, $annotated nets annotated, [llength $unknown] names not found ([join [lrange $unknown 0 3] {, }])"
  if {$annotated < 0.99 * [dict size $drivers]} {
    say "FAIL: $window activity covers $annotated of [dict size $drivers] nets"
    exit 1
  }

  # Apply a case edit to the idle activity, if any
  if {$window eq "idle" && [info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
    say "edit from $::env(MEASURE_EDIT)"
    source $::env(MEASURE_EDIT)
  }

  with_output_to_variable text {report_power -digits 6}
  puts $report "== $window"
  puts $report $text
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    say "FAIL: no total or macro row in the power report of $window"
    exit 1
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  puts $report "$window standard cells $cells W, SRAMs [dict get $groups Macro] W"
  say "$window: standard cells [format %.4f [expr {$cells * 1e3}]] mW, SRAMs [format %.4f [expr {[dict get $groups Macro] * 1e3}]] mW"
}
close $report
