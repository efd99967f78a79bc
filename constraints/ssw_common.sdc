# Clock margins, port electricals and crossings of both modes

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port loads
set_load 0.02 [all_outputs]

# Electrical limits
set_max_transition 1.2 [current_design]

# The APB request and acknowledge levels cross through two-flop synchronizers, and address, data and
# status are held stable by that handshake. Bound each crossing to one mission-mode core period,
# rounded down to 0.1 ns, so the held words settle before the synchronized level is seen, and drop
# hold because the edges never line up. Shift mode keeps the same bound.
set crossing_bound [expr {floor($::env(CLK_PERIOD) * 10) / 10}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the asynchronous clocks has no meaning, the setup bounds above stay.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
