# Port drivers of ssw

# Drivers outside the block
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n presetn adc_data[*] adc_valid apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_en test_mode scan_in[*]}]
