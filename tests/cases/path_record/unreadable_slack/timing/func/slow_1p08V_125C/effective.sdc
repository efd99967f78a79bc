create_clock -name clk -period 7.272700 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_clock_uncertainty -hold 0.040000 clk
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {adc_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {wcs_freq_valid}]
