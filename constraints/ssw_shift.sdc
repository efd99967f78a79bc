# Bentbill-SSW scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

# Shift selects the scan data input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers so the tester controls every reset.
set_case_analysis 1 [get_ports test_mode]

source constraints/ssw_common.sdc
# The port drivers stand in a file of their own, so that the block's timing
# views can be written without them.
source constraints/ssw_drivers.sdc

# Port budgets, 20% of the shift period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core clock ports
set core_inputs [get_ports {adc_data[*] adc_valid scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {wcs_freq_word[*] wcs_freq_valid srv_pos_err[*] srv_pos_spiral[*] srv_pos_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB clock ports
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq scan_out[7]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets
set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock -max 10.0 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]

# With test mode on, each reset port drives every flop of its domain through the bypass. Bound the
# reset tree to 40% of the shift period after the port's own 20%, since the tester changes resets
# only between shifts.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
