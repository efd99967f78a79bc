# Scan flop replacement of ssw

source flow/ssw/setup.tcl
load_stage 2_3_macros

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Map each flop to its scan twin
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every flop but the synchronizers' early stages, which stay out of the
# chains so that they feed only their next stage. The twins have more pins, so
# each flop is rebuilt under its own name with its nets.
set unscanned {*meta_q* *u_core_reset.stage1* *u_core_reset.stage2*}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $unscanned {string match $pattern $name}] 1] >= 0} {
    incr kept
    continue
  }
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops, $kept synchronizer stages kept out of the chains"

# Open every clock gate in shift: synthesis ties the test enable of the gates
# that it infers low, so move those onto scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  set tied 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match "sg13g2_tie*" [[[$term getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "scan: $gates inferred clock gates moved onto scan_en"

# Remove tie cells left without loads
puts "scan: [remove_unloaded] unloaded tie cells removed"

save_stage 2_4_scan_replace
