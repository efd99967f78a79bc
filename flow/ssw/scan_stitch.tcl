# Scan chain stitching of ssw

source flow/ssw/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

# Trace a clock net back through buffers, inverters and clock gates to its
# port, noting whether a gate stands on the way
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root [list "" 0]
  foreach bterm [$net getBTerms] { set root [list [$bterm getName] 0] }
  if {[lindex $root 0] eq ""} {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
        set gate [string match *gcp* $master]
        set upstream [[$inst findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
        if {$upstream ne "NULL"} {
          lassign [clock_root $upstream] port gated
          set root [list $port [expr {$gated || $gate}]]
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Clock the spare flops from their nearest gated neighbour
set spares [spare_insts]
if {[llength $spares] > 0} {
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] root behind_gate
    if {$root eq "clk" && $behind_gate} { lappend gated [list $inst {*}[$inst getLocation]] }
  }
  clock_spare_flops $gated
}

# Sort the scan flops into the two clock domains
set core_flops {}
set apb_flops {}
set gated_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
  incr gated_flops $gated
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  switch $root {
    clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$root', not clk or pclk" }
  }
}
set scan_flops [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan: [llength $core_flops] flops on clk, [llength $apb_flops] on pclk"
puts "scan: $gated_flops of $scan_flops scan flops behind a clock gate ([format %.1f [expr {100.0 * $gated_flops / $scan_flops}]]%)"

# Order flops along a snake of 20 um bands, alternating direction
proc snake {flops} {
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / 20.0)}]
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Centre of a port's pin, in microns
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a chain's flops from the one nearest its scan_in pin to the one
# nearest its scan_out pin. The rest split by angle round the pins into two
# halves: the chain runs out through the half of its first flop and back
# through the other, each as a snake of 20 um bands of distance from the pins.
proc pin_order {flops in_xy out_xy origin} {
  lassign $origin ox oy
  proc distance {flop xy} {
    lassign $flop inst x y
    lassign $xy px py
    expr {hypot($x - $px, $y - $py)}
  }
  set first [lindex [lsort -real -index 0 [lmap flop $flops {list [distance $flop $in_xy] $flop}]] 0 1]
  set rest [lsearch -all -inline -not -exact $flops $first]
  set last [lindex [lsort -real -index 0 [lmap flop $rest {list [distance $flop $out_xy] $flop}]] 0 1]
  set rest [lsearch -all -inline -not -exact $rest $last]
  set polar [lmap flop $rest {
    lassign $flop inst x y
    list [expr {atan2($y - $oy, $x - $ox)}] [expr {hypot($x - $ox, $y - $oy)}] $inst
  }]
  set polar [lsort -real -index 0 $polar]
  set half [expr {[llength $polar] / 2}]
  set low [lrange $polar 0 [expr {$half - 1}]]
  set high [lrange $polar $half end]
  lassign $first first_inst fx fy
  set first_angle [expr {atan2($fy - $oy, $fx - $ox)}]
  if {$half > 0 && $first_angle > [lindex $high 0 0]} {
    lassign [list $high $low] out back
  } else {
    lassign [list $low $high] out back
  }
  # A snake outward: bands of 20 um, each swept by angle, alternately
  proc bands {entries outward} {
    set keyed [lmap entry $entries {
      lassign $entry angle radius inst
      set band [expr {int($radius / 20.0)}]
      list $band [expr {$band % 2 ? -$angle : $angle}] $inst
    }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
    expr {$outward ? $ordered : [lreverse $ordered]}
  }
  concat [list $first_inst] [bands $out 1] [bands $back 0] [list [lindex $last 0]]
}

if {$::env(SCAN_ORDER) eq "stripes"} {
  # Cut the clk flops into seven vertical stripes of equal count, one a chain
  set core_chains 7
  set by_x [lsort -real -index 1 $core_flops]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last]]
  }
  lappend chains [snake $apb_flops]
} elseif {$::env(SCAN_ORDER) eq "pins"} {
  # Cut the clk flops into seven wedges of equal count round the centre of
  # the core chains' scan pins, and give the wedge that lies furthest east
  # to the chain whose pins lie furthest east
  set core_chains 7
  set pins_x 0.0
  set pins_y 0.0
  set pin_places {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set in_xy [pin_center "scan_in\[$chain\]"]
    set out_xy [pin_center "scan_out\[$chain\]"]
    lappend pin_places [list $chain [expr {([lindex $in_xy 0] + [lindex $out_xy 0]) / 2}]]
    set pins_x [expr {$pins_x + [lindex $in_xy 0] + [lindex $out_xy 0]}]
    set pins_y [expr {$pins_y + [lindex $in_xy 1] + [lindex $out_xy 1]}]
  }
  set origin [list [expr {$pins_x / (2 * $core_chains)}] [expr {$pins_y / (2 * $core_chains)}]]
  lassign $origin ox oy
  set by_angle [lmap flop $core_flops {
    lassign $flop inst x y
    list [expr {atan2($y - $oy, $x - $ox)}] $flop
  }]
  set by_angle [lmap entry [lsort -real -index 0 $by_angle] { lindex $entry 1 }]
  set total [llength $by_angle]
  set east_first [lmap entry [lsort -real -decreasing -index 1 $pin_places] { lindex $entry 0 }]
  set wedges {}
  for {set wedge 0} {$wedge < $core_chains} {incr wedge} {
    set first [expr {$wedge * $total / $core_chains}]
    set last [expr {($wedge + 1) * $total / $core_chains - 1}]
    dict set wedges [lindex $east_first $wedge] [lrange $by_angle $first $last]
  }
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [pin_order [dict get $wedges $chain] [pin_center "scan_in\[$chain\]"] \
      [pin_center "scan_out\[$chain\]"] $origin]
  }
  set in_xy [pin_center "scan_in\[$core_chains\]"]
  set out_xy [pin_center "scan_out\[$core_chains\]"]
  lappend chains [pin_order $apb_flops $in_xy $out_xy \
    [list [expr {([lindex $in_xy 0] + [lindex $out_xy 0]) / 2}] [expr {([lindex $in_xy 1] + [lindex $out_xy 1]) / 2}]]]
} else {
  error "SCAN_ORDER is '$::env(SCAN_ORDER)', not stripes or pins"
}

# Find or make the net of a pin
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Stitch scan_in[i] through chain i to scan_out[i]. The chains end on flops
# without a reset, so each scan_out passes an AND with scan_en, placed at its
# pin, to stay low and known in mission mode.
set scan_enable [$block findNet scan_en]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $scan_out connect $out_net
  set out_gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $scan_enable
  [$out_gate findITerm X] connect $out_net
  set pin_box [$scan_out getBBox]
  $out_gate setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $out_gate setPlacementStatus PLACED
  lassign [pin_center "scan_in\[$chain\]"] in_x in_y
  lassign [pin_center "scan_out\[$chain\]"] out_x out_y
  lassign [[lindex $flops 0] getLocation] first_x first_y
  lassign [[lindex $flops end] getLocation] last_x last_y
  puts [format "scan: chain %d has %d flops, from %s (%.0f um from scan_in) to %s (%.0f um from scan_out)" \
    $chain [llength $flops] [[lindex $flops 0] getName] \
    [expr {hypot([ord::dbu_to_microns $first_x] - $in_x, [ord::dbu_to_microns $first_y] - $in_y)}] \
    [[lindex $flops end] getName] \
    [expr {hypot([ord::dbu_to_microns $last_x] - $out_x, [ord::dbu_to_microns $last_y] - $out_y)}]]
  incr chain
}

# Connect the new gates to the supplies
global_connect

# Drop the ties that held scan_out low
puts "scan: [remove_unloaded] unloaded buffers and tie cells removed"

# Fail on any endpoint, input or clock that the constraints leave open
read_constraints
with_output_to_variable findings {check_setup -verbose}
if {$findings ne ""} {
  puts $findings
  error "the constraints leave paths open"
}
puts "scan: constraints cover every endpoint"

save_stage 3_2_scan_stitch
