# Revision A1 connection patch of the compact

source flow/ssw/setup.tcl
set build_dir $::env(A0_BUILD_DIR)
load_stage 6_final
set build_dir $::env(BUILD_DIR)
set block [ord::get_db_block]

# Apply the patch, one connection a line
set changed [dict create]
set counts [dict create create_net 0 disconnect 0 connect 0]
set patch [open $::env(A1_PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  switch -- $command {
    create_net {
      lassign $words command name
      if {[llength $words] != 2 || [$block findNet $name] ne "NULL"} {
        error "patch line $line_number: cannot create net '$name'"
      }
      odb::dbNet_create $block $name
      dict set changed $name 1
    }
    disconnect - connect {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} { error "patch line $line_number: no instance [lindex $words 1]" }
      set term [$inst findITerm [lindex $words 2]]
      if {$term eq "NULL"} { error "patch line $line_number: [lindex $words 1] has no pin [lindex $words 2]" }
      $inst setDoNotTouch 0
      if {$command eq "disconnect"} {
        if {[llength $words] != 3} { error "patch line $line_number: disconnect takes an instance and a pin" }
        set net [$term getNet]
        if {$net eq "NULL"} { error "patch line $line_number: [lindex $words 1]/[lindex $words 2] is not connected" }
        $net setDoNotTouch 0
        $term disconnect
      } else {
        if {[llength $words] != 4} { error "patch line $line_number: connect takes an instance, a pin and a net" }
        if {[$term getNet] ne "NULL"} {
          error "patch line $line_number: [lindex $words 1]/[lindex $words 2] is still on [[$term getNet] getName]"
        }
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} { error "patch line $line_number: no net [lindex $words 3]" }
        $net setDoNotTouch 0
        $term connect $net
      }
      dict set changed [$net getName] 1
    }
    default {
      error "patch line $line_number: unknown command '$command'"
    }
  }
  dict incr counts $command
}
close $patch
puts "eco: [dict get $counts create_net] nets created, [dict get $counts disconnect] pins disconnected, [dict get $counts connect] pins connected"

# Check the loads of every changed net against the fanout limit of eight
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set loads [llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
  set drivers [llength [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]]
  incr drivers [llength [$net getBTerms]]
  if {$loads > 8} { error "eco: net $name has $loads loads, over the fanout limit of eight" }
  if {$drivers != 1 && $loads > 0} { error "eco: net $name has $drivers drivers" }
}

# Unroute the changed nets. A net that reached Metal5 would change that
# layer when it is routed again, which the wire comparison after routing
# shows.
set unrouted 0
foreach name [lsort [dict keys $changed]] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr unrouted
}
puts "eco: [dict size $changed] nets changed, $unrouted of them unrouted"

# List the changed nets for the router
set list_file [open $build_dir/8_1_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list_file $name
}
close $list_file

write_def $build_dir/8_1_patch.def
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/8_1_patch.v
puts "saved $build_dir/8_1_patch.def"
