# Clock tree skew and insertion of ssw

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(MEASURE_DEF)
set out_dir $::env(MEASURE_OUT)
set skew_limit $::env(MEASURE_SKEW_LIMIT)
set insertion_limit $::env(MEASURE_INSERTION_LIMIT)
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
file mkdir $out_dir

proc say {message} {
  puts "clock_tree: $message"
  flush stdout
}

# Read the slow corner and the routed layout
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $def_file
say "read $def_file"

# Extract the routed wires. The pattern rules are nominal, so the slow corner
# takes their capacitance times 1.12, as the kit's flow does for max RC.
set started [clock seconds]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/ssw_slow.spef
read_spef $out_dir/ssw_slow.spef
say "extracted in [expr {[clock seconds] - $started}] s"

# Read the mission constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/ssw_func.sdc
set_propagated_clock [all_clocks]

# Apply a case edit, if any
if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
  say "edit from $::env(MEASURE_EDIT)"
  source $::env(MEASURE_EDIT)
}

# Collect the sinks of one clock: register clock pins and SRAM clock pins,
# which the timer may list as registers already
proc clock_sinks {clock_name} {
  global sram_master
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock_name] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

# Read the rising edge arrival at a sink, early and late, from the port edge
proc sink_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Measure each clock over its sinks
set report [open $out_dir/clock_tree.txt w]
set failures 0
foreach clock_name {clk pclk} {
  set sinks [clock_sinks $clock_name]
  set srams 0
  set missing {}
  set late_min 1e9
  set late_max -1e9
  set early_min 1e9
  foreach pin $sinks {
    set arrival [sink_arrival $pin $clock_name]
    if {$arrival eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign $arrival early late
    if {[get_property [$pin instance] ref_name] eq $sram_master} {
      incr srams
      puts $report "$clock_name sram [get_full_name $pin] early [format %.3f $early] late [format %.3f $late]"
    }
    if {$late < $late_min} { set late_min $late; set first_sink [get_full_name $pin] }
    if {$late > $late_max} { set late_max $late; set last_sink [get_full_name $pin] }
    set early_min [expr {min($early_min, $early)}]
  }
  set count [expr {[llength $sinks] - [llength $missing]}]
  if {$count == 0} {
    say "FAIL: $clock_name has no timed sinks"
    incr failures
    continue
  }
  set skew [expr {$late_max - $late_min}]
  set spread [expr {$late_max - $early_min}]
  set summary [format "%s: %d sinks (%d SRAM), insertion %.3f to %.3f ns, skew %.3f ns, late to early spread %.3f ns" \
    $clock_name $count $srams $late_min $late_max $skew $spread]
  say $summary
  puts $report $summary
  puts $report "$clock_name earliest sink $first_sink"
  puts $report "$clock_name latest sink $last_sink"

  # Hold clk to the limits and only report pclk
  if {$clock_name ne "clk"} continue
  if {[llength $missing] > 0} {
    say "FAIL: $clock_name has [llength $missing] sinks with no arrival, first [lindex $missing 0]"
    incr failures
  }
  if {$srams != 6} {
    say "FAIL: $clock_name reaches $srams SRAM clock pins, not 6"
    incr failures
  }
  if {$skew > $skew_limit} {
    say "FAIL: clk skew [format %.3f $skew] ns over $skew_limit ns, from $first_sink to $last_sink"
    incr failures
  } else {
    say "clk skew [format %.3f $skew] ns within $skew_limit ns PASS"
  }
  if {$late_max > $insertion_limit} {
    say "FAIL: clk insertion [format %.3f $late_max] ns over $insertion_limit ns at $last_sink"
    incr failures
  } else {
    say "clk insertion [format %.3f $late_max] ns within $insertion_limit ns PASS"
  }
}
close $report

if {$failures > 0} {
  say "FAIL: $failures failures, see $out_dir/clock_tree.txt"
  exit 1
}
say "PASS"
