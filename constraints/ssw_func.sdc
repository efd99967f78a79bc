# Bentbill-SSW functional mode

# Clocks, the core clock's period set by the level
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Scan and reset bypass are off in mission mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is tied low on the chip outside production test.
set_case_analysis 0 [get_ports test_mode]

source constraints/ssw_common.sdc
# The port drivers stand in a file of their own, so that the block's timing
# views can be written without them.
source constraints/ssw_drivers.sdc

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# ADC sample bus
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_clock -max 2.9 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

# Write-clock synthesizer
set_output_delay {*}$core_clock -max 3.3 [get_ports {wcs_freq_word[*] wcs_freq_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {wcs_freq_word[*] wcs_freq_valid}]

# Servo processor
set srv_outputs [get_ports {srv_pos_err[*] srv_pos_spiral[*] srv_pos_valid}]
set_output_delay {*}$core_clock -max 3.6 $srv_outputs
set_output_delay {*}$core_clock -min 0.0 $srv_outputs

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports, 20% of the period of their chain's clock, to the picosecond
set scan_budget [format %.3f [expr {0.2 * $clk_period}]]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets, referred to the clock that releases them
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]

# The core reset is sampled as data by its sequencer on clk and by the bridge's core flag on pclk,
# and the APB reset is asserted asynchronously and released through its reset synchronizer, so the
# raw ports only need a bound to those first flops within a core period.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
