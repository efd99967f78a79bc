# Clock tree of ssw

source flow/ssw/setup.tcl
load_corners 3_3_detail_place
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]

# Find the root clock gates, one for each unit
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[regexp {^(u_cg_[a-z]+|g_cg_tracker\\\[[0-9]+\\\]\.u_cg_tracker)\.u_cg$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
puts "cts: [llength $root_gates] root clock gates"

# Stand the root gates at the end of the trunk, in the middle of the band
set die [$block getDieArea]
set trunk_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set trunk_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set index 0
foreach gate $root_gates {
  set x [expr {$trunk_x + (($index % 2) ? 6.0 : -6.0)}]
  set y [expr {$trunk_y + ($index / 2 - 2) * 3.78}]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $gate setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}
puts "cts: root gates placed about [format %.1f $trunk_x] [format %.1f $trunk_y] um"

# Buffer the enables, which now run from each unit to the trunk end
estimate_parasitics -placement
repair_design

# Take the SRAM clock pins off the tree, to hang them on the register tree
# once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  [$inst findITerm A_CLK] disconnect
  lappend srams $inst
}

# Build the trees of clk and pclk. The fanout limit of 8 bounds the clusters,
# and the skew limit leaves room for the SRAM clock pins.
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]
if {$::env(CTS_LEAF_CELLS) ne ""} {
  lappend tree_options -sink_clustering_buffer $::env(CTS_LEAF_CELLS)
}
if {$::env(CTS_TREE_CELLS) ne ""} {
  lappend tree_options -buf_list $::env(CTS_TREE_CELLS)
}
clock_tree_synthesis {*}$tree_options {*}[tree_limits $::env(CTS_MAX_SKEW) $::env(CTS_LEAF_SLEW)]

# Size up the small drivers of wide leaves. The tree builder can hang a far
# sink on a leaf of nearby ones and keep its inv_2, whose edge at the far
# clock pin then runs past the slew limit.
if {$::env(CTS_WIDE_LEAF) ne ""} {
  set wide [ord::microns_to_dbu $::env(CTS_WIDE_LEAF)]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set clock_pins 0
    set box [odb::Rect]
    $box mergeInit
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal]} {
        set driver $inst
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        incr clock_pins
      }
      lassign [$inst getLocation] x y
      $box merge [odb::Rect "" $x $y $x $y]
    }
    if {$driver eq "" || $clock_pins == 0} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf)_[12]$} $master]} continue
    if {[$box dx] + [$box dy] <= $wide} continue
    replace_cell [$driver getName] [regsub {_[0-9]+$} $master _4]
    incr resized
  }
  puts "cts: $resized leaf drivers sized up for leaves wider than $::env(CTS_WIDE_LEAF) um"
}

# Hold the spare flops as they are from here on, now that the tree reaches
# them
foreach inst [spare_insts] {
  $inst setDoNotTouch 1
}

# Find the clock nets of the flops that a net reaches, through buffers and
# inverters, which the repairs put on the SRAM outputs in pairs
proc capture_clocks {net} {
  set clocks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set clocks [concat $clocks [capture_clocks [[$inst findITerm X] getNet]]]
    } elseif {[string match sg13g2_inv_* $master]} {
      set clocks [concat $clocks [capture_clocks [[$inst findITerm Y] getNet]]]
    } elseif {[[$load getMTerm] getName] eq "D"} {
      lappend clocks [[$inst findITerm CLK] getNet]
    }
  }
  return $clocks
}

# Find the instance that drives a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# Hang each SRAM clock pin on the tree beside the leaf of its read data
# registers, the least loaded one, so that it is balanced to the registers at
# its pins. The level can take the pin up the tree through buffers, to clock
# the SRAM ahead of those registers. A driver of its own, halfway to the pin,
# takes the SRAM's load, and a weak driver above it is sized up to carry that
# driver.
foreach sram $srams {
  set leaves {}
  foreach data_pin [$sram getITerms] {
    if {![string match A_DOUT* [[$data_pin getMTerm] getName]]} continue
    foreach leaf [capture_clocks [$data_pin getNet]] {
      dict set leaves $leaf [llength [$leaf getITerms]]
    }
  }
  set best ""
  set best_count 0
  dict for {leaf count} $leaves {
    if {$best eq "" || $count < $best_count} {
      set best $leaf
      set best_count $count
    }
  }
  set leaf_driver ""
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} { set leaf_driver [$term getInst] }
  }
  set strong_master [regsub {_[0-9]+$} [[$leaf_driver getMaster] getName] _8]
  set source_net [[$leaf_driver findITerm A] getNet]
  set inverted [string match sg13g2_inv_* [[$leaf_driver getMaster] getName]]
  for {set level 0} {$level < $::env(SRAM_CLOCK_ADVANCE)} {incr level} {
    set upstream [net_driver $source_net]
    if {$upstream eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$upstream getMaster] getName]]} {
      error "[$sram getName]: no clock buffer or inverter $level levels above [$leaf_driver getName]"
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$upstream getMaster] getName]]}]
    set source_net [[$upstream findITerm A] getNet]
  }
  if {$::env(SRAM_CLOCK_ADVANCE) > 0} {
    set strong_master [expr {$inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $strong_master] "[$sram getName]_clock_driver"]
  set sram_clock [odb::dbNet_create $block "[$sram getName]_clock"]
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} { $term connect $source_net }
    if {[$term isOutputSignal]} { $term connect $sram_clock }
  }
  [$sram findITerm A_CLK] connect $sram_clock
  set parent_driver [net_driver $source_net]
  set parent_master [[$parent_driver getMaster] getName]
  if {[regexp {^sg13g2_(inv|buf)_[12]$} $parent_master]} {
    replace_cell [$parent_driver getName] [regsub {_[0-9]+$} $parent_master _4]
  }
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set gap [ord::microns_to_dbu 8.0]
  if {[$pin_box yMin] - [[$sram getBBox] yMin] < $gap} {
    set pin_y [expr {[$pin_box yMin] - $gap}]
  } else {
    set pin_y [expr {[$pin_box yMax] + $gap}]
  }
  lassign [$parent_driver getLocation] parent_x parent_y
  $driver setLocation [expr {([$pin_box xMin] + $parent_x) / 2}] [expr {($pin_y + $parent_y) / 2}]
  $driver setPlacementStatus PLACED
  puts "cts: [$sram getName] clock from $strong_master on [$source_net getName], $::env(SRAM_CLOCK_ADVANCE) levels above [$leaf_driver getName], which clocks its read data registers"
}
detailed_placement
global_connect

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow

# Repair setup in mission mode
repair_timing -setup -setup_margin 0.05

# Repair hold at both corners, and slew with a margin for the sign-off's
# larger wire capacitance. scan_en is freed so that the shift paths get their
# hold repair and its own tree is held to the slew limit. Hold into the SRAMs
# needs a margin of 0.1 ns.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
detailed_placement
check_placement -verbose

# Report the tree and timing at both corners
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_skew -corner slow
report_corner_slacks
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the longest chain of rebuffer cells, which repairs can string on a
# side path and then fail on
set rebuffers 0
set longest 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  incr rebuffers
  set depth 0
  set cell $inst
  while {$cell ne "" && [string match rebuffer* [$cell getName]]} {
    incr depth
    set upstream ""
    foreach term [$cell getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      foreach source [[$term getNet] getITerms] {
        if {[$source isOutputSignal]} { set upstream [$source getInst] }
      }
    }
    set cell $upstream
  }
  set longest [expr {max($longest, $depth)}]
}
puts "timing: $rebuffers rebuffer cells, longest chain $longest"

save_stage 4_cts
