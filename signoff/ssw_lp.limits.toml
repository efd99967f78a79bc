# Bentbill-SSW low-power level: the specification's limits for the level ssw_lp
# Same function, clock, outline and interfaces as ssw, with less power on the
# workload for the sealed drive's thermal budget.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 cells, as for ssw

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is kept for the chip

# Transition limit of every database built after first-silicon correlation
[timing]
max_slew_ns = 0.8

# Clock periods by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727             # 137.5 MHz

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz

# Uncertainty for every clock and mode: [hold, setup], hold as for stepping B
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.22]

# Functional interfaces, the same budgets outside the block as ssw
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "wcs_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "srv_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Test interface in every mode, and every port in scan shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Drivers and loads
[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Bench figures of the sustained workload, in cycles as for ssw
[[goal]]
figure = "bench_fit_latency_cycles"
max = 600

[[goal]]
figure = "bench_crossings_dropped"
max = 0

[[goal]]
figure = "bench_crossing_interval_cycles"
max = 300

[[goal]]
figure = "bench_mark_to_freq_cycles"
max = 12

# Outline of ssw, 1,808.73 x 1,205.82 um, so that the low-power level drops
# into the base's place on the chip
[[goal]]
figure = "die_width_um"
min = 1808.72
max = 1808.74

[[goal]]
figure = "die_height_um"
min = 1205.81
max = 1205.83

[[goal]]
figure = "die_area_um2"
max = 2181100

# Power on the workload at the typical corner, against 24.30 mW for ssw
[[goal]]
figure = "power_mw"
max = 23.0
