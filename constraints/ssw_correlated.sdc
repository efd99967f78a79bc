# Margins after first-silicon correlation

# Read after either mode's file, whose other constraints stand unchanged
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
