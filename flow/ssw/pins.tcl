# Pin placement of ssw

source flow/ssw/setup.tcl
load_stage 2_1_floorplan

if {$::env(PINS_TABLE) ne ""} {
  # Place every pin as the level's pin table has it, so that the abstract
  # stays that of its release
  set file [open $::env(PINS_TABLE)]
  set lines [split [read $file] "\n"]
  close $file
  set dbu ""
  set placed 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {[lindex $line 0] eq "units"} {
      set dbu [lindex $line 1]
      continue
    }
    if {$dbu eq "" || [llength $line] != 8} { error "$::env(PINS_TABLE): cannot read [string range $line 0 60]" }
    lassign $line name layer x0 y0 x1 y1 x y
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x0 + $x1) / 2) / $dbu}] [expr {double($y + ($y0 + $y1) / 2) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} { error "placed $placed pins from $::env(PINS_TABLE), the block has $ports" }
  puts "pins: $placed pins placed as in $::env(PINS_TABLE)"
} elseif {$::env(PINS_BASE_DEF) ne ""} {
  # Place every pin where the base has it, from the base's DEF, so that
  # either level fits the same place on the chip
  set file [open $::env(PINS_BASE_DEF)]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    error "$::env(PINS_BASE_DEF): no UNITS line"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "$::env(PINS_BASE_DEF): no PINS section"
  }
  set placed 0
  foreach statement [split $pins_text ";"] {
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
            $statement -> name layer x0 y0 x1 y1 x y]} {
      if {[string trim $statement] ne ""} { error "$::env(PINS_BASE_DEF): cannot read pin [string range [string trim $statement] 0 60]" }
      continue
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x0 + $x1) / 2) / $dbu}] [expr {double($y + ($y0 + $y1) / 2) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} { error "placed $placed pins from the base, the block has $ports" }
  puts "pins: $placed pins placed as in $::env(PINS_BASE_DEF)"
} else {
  # Samples, clock and reset enter on the west edge
  set west_pins [concat clk rst_n adc_valid [lsort -dictionary [lmap port [get_ports adc_data*] {get_name $port}]]]
  set_io_pin_constraint -pin_names $west_pins -region left:*

  # Frequency word and position error leave on the east edge
  set east_pins [lmap port [get_ports {wcs_* srv_*}] {get_name $port}]
  set_io_pin_constraint -pin_names $east_pins -region right:*

  # APB and test pins take the south edge west of the south SRAM row
  set south_end [expr {[lindex [sram_columns] 0] - 10.0}]
  set south_pins [lmap port [get_ports {apb_* pclk presetn scan_* test_mode}] {get_name $port}]
  set_io_pin_constraint -pin_names $south_pins -region bottom:0-$south_end

  # Place the pins on the signal layers only
  place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.96 -corner_avoidance 20
}

save_stage 2_2_pins
