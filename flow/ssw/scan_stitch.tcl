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
  puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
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
