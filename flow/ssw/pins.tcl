# Pin placement of ssw

source flow/ssw/setup.tcl
load_stage 2_1_floorplan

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

save_stage 2_2_pins
