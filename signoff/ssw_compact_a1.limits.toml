# Bentbill-SSW compact derivative, revision A1: the specification's limits for the level ssw_compact_a1
# The compact's limits: its function with the A1 register change, made in the metal
# layers of revision A0's database, in the same 3:2 slot of at most 1.67 mm2.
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
period_ns = 7.2727             # 137.5 MHz, the 1.1 GS/s ADC rate over eight lanes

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

# Outline: a 3:2 rectangle of at most 1.67 mm2, from 70% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1670000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
