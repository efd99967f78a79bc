# SRAM clock net with added load

# Hang 2 pF on the clock pin net of one record SRAM
set_load 2.0 [get_nets u_rec_ram0.u_macro_clock]
