# Check case: flipped_sram.def with u_rec_ram1 turned back, and chain 2
# stitched from its flop far from scan_in[2] to the flop beside that pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1508220 1005480 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 3102 BY 260 STEP 480 3780 ;
COMPONENTS 16 ;
    - u_rec_ram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 188640 875360 ) N ;
    - u_rec_ram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 635280 875360 ) N ;
    - u_tab_ram_even.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1081920 875360 ) N ;
    - u_rec_ram2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 188640 11340 ) FS ;
    - u_rec_ram3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 635280 11340 ) FS ;
    - u_tab_ram_odd.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1081920 11340 ) FS ;
    - u_logic logic_area ;
    - u_chain0.bit_q sg13g2_sdfrbpq_1 + PLACED ( 200000 500000 ) N ;
    - u_chain1.bit_q sg13g2_sdfrbpq_1 + PLACED ( 220000 500000 ) N ;
    - u_chain2.bit_q sg13g2_sdfrbpq_1 + PLACED ( 240000 500000 ) N ;
    - u_chain2.near_q sg13g2_sdfrbpq_1 + PLACED ( 50400 15120 ) N ;
    - u_chain3.bit_q sg13g2_sdfrbpq_1 + PLACED ( 260000 500000 ) N ;
    - u_chain4.bit_q sg13g2_sdfrbpq_1 + PLACED ( 280000 500000 ) N ;
    - u_chain5.bit_q sg13g2_sdfrbpq_1 + PLACED ( 300000 500000 ) N ;
    - u_chain6.bit_q sg13g2_sdfrbpq_1 + PLACED ( 320000 500000 ) N ;
    - u_chain7.bit_q sg13g2_sdfrbpq_1 + PLACED ( 340000 500000 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 500000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 32000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 62000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 34000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 64000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 36000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 66000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 38000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 68000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 42000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 72000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 44000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 74000 360 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 183640 870360 ) ( 610280 999140 ) ;
    - PLACEMENT RECT ( 630280 870360 ) ( 1056920 999140 ) ;
    - PLACEMENT RECT ( 1076920 870360 ) ( 1503560 999140 ) ;
    - PLACEMENT RECT ( 183640 6340 ) ( 610280 135120 ) ;
    - PLACEMENT RECT ( 630280 6340 ) ( 1056920 135120 ) ;
    - PLACEMENT RECT ( 1076920 6340 ) ( 1503560 135120 ) ;
    - PLACEMENT + SOFT RECT ( 605280 11340 ) ( 635280 130120 ) ;
    - PLACEMENT + SOFT RECT ( 1051920 11340 ) ( 1081920 130120 ) ;
    - PLACEMENT + SOFT RECT ( 605280 875360 ) ( 635280 994140 ) ;
    - PLACEMENT + SOFT RECT ( 1051920 875360 ) ( 1081920 994140 ) ;
END BLOCKAGES
NETS 19 ;
    - clk ( PIN clk ) ( u_chain0.bit_q CLK ) ( u_chain1.bit_q CLK ) ( u_chain2.bit_q CLK ) ( u_chain2.near_q CLK ) ( u_chain3.bit_q CLK ) ( u_chain4.bit_q CLK ) ( u_chain5.bit_q CLK ) ( u_chain6.bit_q CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_chain7.bit_q CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.bit_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0.bit_q Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.bit_q SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1.bit_q Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.bit_q SCD ) + USE SIGNAL ;
    - u_chain2.bit_q_Q ( u_chain2.bit_q Q ) ( u_chain2.near_q SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2.near_q Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.bit_q SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3.bit_q Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.bit_q SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4.bit_q Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.bit_q SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5.bit_q Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.bit_q SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6.bit_q Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.bit_q SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7.bit_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
