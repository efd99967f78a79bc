# Common setup of the stepping B ECO

source flow/ssw/setup.tcl
set base_dir $::env(BASE_BUILD_DIR)

# Load a database of the base or of this ECO at both corners, under the
# stepping B constraints of mission mode
proc load_eco {dir stage} {
  global build_dir
  set eco_dir $build_dir
  set build_dir $dir
  load_corners $stage
  set build_dir $eco_dir
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Record every instance's master, place and orientation
proc placement_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# Count the instances that differ from a record: added, resized and moved,
# leaving out fill cells, which hold no logic
proc touched_instances {record} {
  set touched [dict create added {} resized {} moved {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $record $name]} {
      dict lappend touched added $inst
      continue
    }
    lassign [dict get $record $name] old_master old_x old_y old_orient
    if {$master ne $old_master} { dict lappend touched resized $inst }
    lassign [$inst getLocation] x y
    if {$x != $old_x || $y != $old_y || [$inst getOrient] ne $old_orient} { dict lappend touched moved $inst }
  }
  return $touched
}
