# Check case: six spare clusters on a 3 by 2 grid, wired as revision A1
# leaves them, with spare_c01_nand2_1_0 driving the D input of
# spare_c01_sdfrbpq_1_0 and every other spare as in A0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1508220 1005480 ) ;
ROW ROW_S0 CoreSite 9600 11340 N DO 362 BY 33 STEP 480 3780 ;
ROW ROW_S1 CoreSite 610560 11340 N DO 41 BY 33 STEP 480 3780 ;
ROW ROW_S2 CoreSite 1056960 11340 N DO 41 BY 33 STEP 480 3780 ;
ROW ROW_M CoreSite 9600 136080 N DO 3102 BY 194 STEP 480 3780 ;
ROW ROW_N0 CoreSite 9600 869400 N DO 362 BY 33 STEP 480 3780 ;
ROW ROW_N1 CoreSite 610560 869400 N DO 41 BY 33 STEP 480 3780 ;
ROW ROW_N2 CoreSite 1056960 869400 N DO 41 BY 33 STEP 480 3780 ;
COMPONENTS 165 ;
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
    - u_chain3.bit_q sg13g2_sdfrbpq_1 + PLACED ( 260000 500000 ) N ;
    - u_chain4.bit_q sg13g2_sdfrbpq_1 + PLACED ( 280000 500000 ) N ;
    - u_chain5.bit_q sg13g2_sdfrbpq_1 + PLACED ( 300000 500000 ) N ;
    - u_chain6.bit_q sg13g2_sdfrbpq_1 + PLACED ( 320000 500000 ) N ;
    - u_chain7.bit_q sg13g2_sdfrbpq_1 + PLACED ( 340000 500000 ) N ;
    - spare_c00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 242880 253260 ) N ;
    - spare_c00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 259680 253260 ) N ;
    - spare_c00_inv_1_0 sg13g2_inv_1 + FIXED ( 242880 257040 ) FS ;
    - spare_c00_inv_4_0 sg13g2_inv_4 + FIXED ( 244320 257040 ) FS ;
    - spare_c00_buf_2_0 sg13g2_buf_2 + FIXED ( 247200 257040 ) FS ;
    - spare_c00_buf_4_0 sg13g2_buf_4 + FIXED ( 249600 257040 ) FS ;
    - spare_c00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 253440 257040 ) FS ;
    - spare_c00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 255360 257040 ) FS ;
    - spare_c00_nor2_1_0 sg13g2_nor2_1 + FIXED ( 257280 257040 ) FS ;
    - spare_c00_nor2_1_1 sg13g2_nor2_1 + FIXED ( 259200 257040 ) FS ;
    - spare_c00_nand3_1_0 sg13g2_nand3_1 + FIXED ( 261120 257040 ) FS ;
    - spare_c00_nor3_1_0 sg13g2_nor3_1 + FIXED ( 263520 257040 ) FS ;
    - spare_c00_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 265920 257040 ) FS ;
    - spare_c00_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 268320 257040 ) FS ;
    - spare_c00_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 270720 257040 ) FS ;
    - spare_c00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 242880 260820 ) N ;
    - spare_c00_mux2_1_1 sg13g2_mux2_1 + FIXED ( 247680 260820 ) N ;
    - spare_c00_xor2_1_0 sg13g2_xor2_1 + FIXED ( 252480 260820 ) N ;
    - spare_c00_antennanp_0 sg13g2_antennanp + FIXED ( 256320 260820 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 257760 260820 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + FIXED ( 259680 260820 ) N ;
    - spare_c00_tielo_2 sg13g2_tielo + FIXED ( 261600 260820 ) N ;
    - spare_c00_tielo_3 sg13g2_tielo + FIXED ( 263520 260820 ) N ;
    - spare_c00_tielo_4 sg13g2_tielo + FIXED ( 265440 260820 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 267360 260820 ) N ;
    - spare_c01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 739200 253260 ) N ;
    - spare_c01_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 756000 253260 ) N ;
    - spare_c01_inv_1_0 sg13g2_inv_1 + FIXED ( 739200 257040 ) FS ;
    - spare_c01_inv_4_0 sg13g2_inv_4 + FIXED ( 740640 257040 ) FS ;
    - spare_c01_buf_2_0 sg13g2_buf_2 + FIXED ( 743520 257040 ) FS ;
    - spare_c01_buf_4_0 sg13g2_buf_4 + FIXED ( 745920 257040 ) FS ;
    - spare_c01_nand2_1_0 sg13g2_nand2_1 + FIXED ( 749760 257040 ) FS ;
    - spare_c01_nand2_1_1 sg13g2_nand2_1 + FIXED ( 751680 257040 ) FS ;
    - spare_c01_nor2_1_0 sg13g2_nor2_1 + FIXED ( 753600 257040 ) FS ;
    - spare_c01_nor2_1_1 sg13g2_nor2_1 + FIXED ( 755520 257040 ) FS ;
    - spare_c01_nand3_1_0 sg13g2_nand3_1 + FIXED ( 757440 257040 ) FS ;
    - spare_c01_nor3_1_0 sg13g2_nor3_1 + FIXED ( 759840 257040 ) FS ;
    - spare_c01_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 762240 257040 ) FS ;
    - spare_c01_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 764640 257040 ) FS ;
    - spare_c01_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 767040 257040 ) FS ;
    - spare_c01_mux2_1_0 sg13g2_mux2_1 + FIXED ( 739200 260820 ) N ;
    - spare_c01_mux2_1_1 sg13g2_mux2_1 + FIXED ( 744000 260820 ) N ;
    - spare_c01_xor2_1_0 sg13g2_xor2_1 + FIXED ( 748800 260820 ) N ;
    - spare_c01_antennanp_0 sg13g2_antennanp + FIXED ( 752640 260820 ) N ;
    - spare_c01_tielo_0 sg13g2_tielo + FIXED ( 754080 260820 ) N ;
    - spare_c01_tielo_1 sg13g2_tielo + FIXED ( 756000 260820 ) N ;
    - spare_c01_tielo_2 sg13g2_tielo + FIXED ( 757920 260820 ) N ;
    - spare_c01_tielo_3 sg13g2_tielo + FIXED ( 759840 260820 ) N ;
    - spare_c01_tielo_4 sg13g2_tielo + FIXED ( 761760 260820 ) N ;
    - spare_c01_tiehi_0 sg13g2_tiehi + FIXED ( 763680 260820 ) N ;
    - spare_c02_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 1235520 253260 ) N ;
    - spare_c02_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 1252320 253260 ) N ;
    - spare_c02_inv_1_0 sg13g2_inv_1 + FIXED ( 1235520 257040 ) FS ;
    - spare_c02_inv_4_0 sg13g2_inv_4 + FIXED ( 1236960 257040 ) FS ;
    - spare_c02_buf_2_0 sg13g2_buf_2 + FIXED ( 1239840 257040 ) FS ;
    - spare_c02_buf_4_0 sg13g2_buf_4 + FIXED ( 1242240 257040 ) FS ;
    - spare_c02_nand2_1_0 sg13g2_nand2_1 + FIXED ( 1246080 257040 ) FS ;
    - spare_c02_nand2_1_1 sg13g2_nand2_1 + FIXED ( 1248000 257040 ) FS ;
    - spare_c02_nor2_1_0 sg13g2_nor2_1 + FIXED ( 1249920 257040 ) FS ;
    - spare_c02_nor2_1_1 sg13g2_nor2_1 + FIXED ( 1251840 257040 ) FS ;
    - spare_c02_nand3_1_0 sg13g2_nand3_1 + FIXED ( 1253760 257040 ) FS ;
    - spare_c02_nor3_1_0 sg13g2_nor3_1 + FIXED ( 1256160 257040 ) FS ;
    - spare_c02_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 1258560 257040 ) FS ;
    - spare_c02_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 1260960 257040 ) FS ;
    - spare_c02_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 1263360 257040 ) FS ;
    - spare_c02_mux2_1_0 sg13g2_mux2_1 + FIXED ( 1235520 260820 ) N ;
    - spare_c02_mux2_1_1 sg13g2_mux2_1 + FIXED ( 1240320 260820 ) N ;
    - spare_c02_xor2_1_0 sg13g2_xor2_1 + FIXED ( 1245120 260820 ) N ;
    - spare_c02_antennanp_0 sg13g2_antennanp + FIXED ( 1248960 260820 ) N ;
    - spare_c02_tielo_0 sg13g2_tielo + FIXED ( 1250400 260820 ) N ;
    - spare_c02_tielo_1 sg13g2_tielo + FIXED ( 1252320 260820 ) N ;
    - spare_c02_tielo_2 sg13g2_tielo + FIXED ( 1254240 260820 ) N ;
    - spare_c02_tielo_3 sg13g2_tielo + FIXED ( 1256160 260820 ) N ;
    - spare_c02_tielo_4 sg13g2_tielo + FIXED ( 1258080 260820 ) N ;
    - spare_c02_tiehi_0 sg13g2_tiehi + FIXED ( 1260000 260820 ) N ;
    - spare_c03_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 242880 744660 ) N ;
    - spare_c03_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 259680 744660 ) N ;
    - spare_c03_inv_1_0 sg13g2_inv_1 + FIXED ( 242880 748440 ) FS ;
    - spare_c03_inv_4_0 sg13g2_inv_4 + FIXED ( 244320 748440 ) FS ;
    - spare_c03_buf_2_0 sg13g2_buf_2 + FIXED ( 247200 748440 ) FS ;
    - spare_c03_buf_4_0 sg13g2_buf_4 + FIXED ( 249600 748440 ) FS ;
    - spare_c03_nand2_1_0 sg13g2_nand2_1 + FIXED ( 253440 748440 ) FS ;
    - spare_c03_nand2_1_1 sg13g2_nand2_1 + FIXED ( 255360 748440 ) FS ;
    - spare_c03_nor2_1_0 sg13g2_nor2_1 + FIXED ( 257280 748440 ) FS ;
    - spare_c03_nor2_1_1 sg13g2_nor2_1 + FIXED ( 259200 748440 ) FS ;
    - spare_c03_nand3_1_0 sg13g2_nand3_1 + FIXED ( 261120 748440 ) FS ;
    - spare_c03_nor3_1_0 sg13g2_nor3_1 + FIXED ( 263520 748440 ) FS ;
    - spare_c03_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 265920 748440 ) FS ;
    - spare_c03_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 268320 748440 ) FS ;
    - spare_c03_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 270720 748440 ) FS ;
    - spare_c03_mux2_1_0 sg13g2_mux2_1 + FIXED ( 242880 752220 ) N ;
    - spare_c03_mux2_1_1 sg13g2_mux2_1 + FIXED ( 247680 752220 ) N ;
    - spare_c03_xor2_1_0 sg13g2_xor2_1 + FIXED ( 252480 752220 ) N ;
    - spare_c03_antennanp_0 sg13g2_antennanp + FIXED ( 256320 752220 ) N ;
    - spare_c03_tielo_0 sg13g2_tielo + FIXED ( 257760 752220 ) N ;
    - spare_c03_tielo_1 sg13g2_tielo + FIXED ( 259680 752220 ) N ;
    - spare_c03_tielo_2 sg13g2_tielo + FIXED ( 261600 752220 ) N ;
    - spare_c03_tielo_3 sg13g2_tielo + FIXED ( 263520 752220 ) N ;
    - spare_c03_tielo_4 sg13g2_tielo + FIXED ( 265440 752220 ) N ;
    - spare_c03_tiehi_0 sg13g2_tiehi + FIXED ( 267360 752220 ) N ;
    - spare_c04_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 739200 744660 ) N ;
    - spare_c04_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 756000 744660 ) N ;
    - spare_c04_inv_1_0 sg13g2_inv_1 + FIXED ( 739200 748440 ) FS ;
    - spare_c04_inv_4_0 sg13g2_inv_4 + FIXED ( 740640 748440 ) FS ;
    - spare_c04_buf_2_0 sg13g2_buf_2 + FIXED ( 743520 748440 ) FS ;
    - spare_c04_buf_4_0 sg13g2_buf_4 + FIXED ( 745920 748440 ) FS ;
    - spare_c04_nand2_1_0 sg13g2_nand2_1 + FIXED ( 749760 748440 ) FS ;
    - spare_c04_nand2_1_1 sg13g2_nand2_1 + FIXED ( 751680 748440 ) FS ;
    - spare_c04_nor2_1_0 sg13g2_nor2_1 + FIXED ( 753600 748440 ) FS ;
    - spare_c04_nor2_1_1 sg13g2_nor2_1 + FIXED ( 755520 748440 ) FS ;
    - spare_c04_nand3_1_0 sg13g2_nand3_1 + FIXED ( 757440 748440 ) FS ;
    - spare_c04_nor3_1_0 sg13g2_nor3_1 + FIXED ( 759840 748440 ) FS ;
    - spare_c04_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 762240 748440 ) FS ;
    - spare_c04_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 764640 748440 ) FS ;
    - spare_c04_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 767040 748440 ) FS ;
    - spare_c04_mux2_1_0 sg13g2_mux2_1 + FIXED ( 739200 752220 ) N ;
    - spare_c04_mux2_1_1 sg13g2_mux2_1 + FIXED ( 744000 752220 ) N ;
    - spare_c04_xor2_1_0 sg13g2_xor2_1 + FIXED ( 748800 752220 ) N ;
    - spare_c04_antennanp_0 sg13g2_antennanp + FIXED ( 752640 752220 ) N ;
    - spare_c04_tielo_0 sg13g2_tielo + FIXED ( 754080 752220 ) N ;
    - spare_c04_tielo_1 sg13g2_tielo + FIXED ( 756000 752220 ) N ;
    - spare_c04_tielo_2 sg13g2_tielo + FIXED ( 757920 752220 ) N ;
    - spare_c04_tielo_3 sg13g2_tielo + FIXED ( 759840 752220 ) N ;
    - spare_c04_tielo_4 sg13g2_tielo + FIXED ( 761760 752220 ) N ;
    - spare_c04_tiehi_0 sg13g2_tiehi + FIXED ( 763680 752220 ) N ;
    - spare_c05_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 1235520 744660 ) N ;
    - spare_c05_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + FIXED ( 1252320 744660 ) N ;
    - spare_c05_inv_1_0 sg13g2_inv_1 + FIXED ( 1235520 748440 ) FS ;
    - spare_c05_inv_4_0 sg13g2_inv_4 + FIXED ( 1236960 748440 ) FS ;
    - spare_c05_buf_2_0 sg13g2_buf_2 + FIXED ( 1239840 748440 ) FS ;
    - spare_c05_buf_4_0 sg13g2_buf_4 + FIXED ( 1242240 748440 ) FS ;
    - spare_c05_nand2_1_0 sg13g2_nand2_1 + FIXED ( 1246080 748440 ) FS ;
    - spare_c05_nand2_1_1 sg13g2_nand2_1 + FIXED ( 1248000 748440 ) FS ;
    - spare_c05_nor2_1_0 sg13g2_nor2_1 + FIXED ( 1249920 748440 ) FS ;
    - spare_c05_nor2_1_1 sg13g2_nor2_1 + FIXED ( 1251840 748440 ) FS ;
    - spare_c05_nand3_1_0 sg13g2_nand3_1 + FIXED ( 1253760 748440 ) FS ;
    - spare_c05_nor3_1_0 sg13g2_nor3_1 + FIXED ( 1256160 748440 ) FS ;
    - spare_c05_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 1258560 748440 ) FS ;
    - spare_c05_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 1260960 748440 ) FS ;
    - spare_c05_a22oi_1_0 sg13g2_a22oi_1 + FIXED ( 1263360 748440 ) FS ;
    - spare_c05_mux2_1_0 sg13g2_mux2_1 + FIXED ( 1235520 752220 ) N ;
    - spare_c05_mux2_1_1 sg13g2_mux2_1 + FIXED ( 1240320 752220 ) N ;
    - spare_c05_xor2_1_0 sg13g2_xor2_1 + FIXED ( 1245120 752220 ) N ;
    - spare_c05_antennanp_0 sg13g2_antennanp + FIXED ( 1248960 752220 ) N ;
    - spare_c05_tielo_0 sg13g2_tielo + FIXED ( 1250400 752220 ) N ;
    - spare_c05_tielo_1 sg13g2_tielo + FIXED ( 1252320 752220 ) N ;
    - spare_c05_tielo_2 sg13g2_tielo + FIXED ( 1254240 752220 ) N ;
    - spare_c05_tielo_3 sg13g2_tielo + FIXED ( 1256160 752220 ) N ;
    - spare_c05_tielo_4 sg13g2_tielo + FIXED ( 1258080 752220 ) N ;
    - spare_c05_tiehi_0 sg13g2_tiehi + FIXED ( 1260000 752220 ) N ;
END COMPONENTS
PINS 19 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 80000 360 ) N ;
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
NETS 68 ;
    - clk ( PIN clk ) ( u_chain0.bit_q CLK ) ( u_chain1.bit_q CLK ) ( u_chain2.bit_q CLK ) ( u_chain3.bit_q CLK ) ( u_chain4.bit_q CLK ) ( u_chain5.bit_q CLK ) ( u_chain6.bit_q CLK ) ( spare_c00_sdfrbpq_1_0 CLK ) ( spare_c00_sdfrbpq_1_1 CLK ) ( spare_c01_sdfrbpq_1_0 CLK ) ( spare_c01_sdfrbpq_1_1 CLK ) ( spare_c02_sdfrbpq_1_0 CLK ) ( spare_c02_sdfrbpq_1_1 CLK ) ( spare_c03_sdfrbpq_1_0 CLK ) ( spare_c03_sdfrbpq_1_1 CLK ) ( spare_c04_sdfrbpq_1_0 CLK ) ( spare_c04_sdfrbpq_1_1 CLK ) ( spare_c05_sdfrbpq_1_0 CLK ) ( spare_c05_sdfrbpq_1_1 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_chain7.bit_q CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_c00_sdfrbpq_1_0 SCE ) ( spare_c00_sdfrbpq_1_1 SCE ) ( spare_c01_sdfrbpq_1_0 SCE ) ( spare_c01_sdfrbpq_1_1 SCE ) ( spare_c02_sdfrbpq_1_0 SCE ) ( spare_c02_sdfrbpq_1_1 SCE ) ( spare_c03_sdfrbpq_1_0 SCE ) ( spare_c03_sdfrbpq_1_1 SCE ) ( spare_c04_sdfrbpq_1_0 SCE ) ( spare_c04_sdfrbpq_1_1 SCE ) ( spare_c05_sdfrbpq_1_0 SCE ) ( spare_c05_sdfrbpq_1_1 SCE ) + USE SCAN ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.bit_q SCD ) + USE SIGNAL ;
    - u_chain0.bit_q_Q ( u_chain0.bit_q Q ) ( spare_c00_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c00_sdfrbpq_1_0_Q ( spare_c00_sdfrbpq_1_0 Q ) ( spare_c00_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_c00_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.bit_q SCD ) + USE SIGNAL ;
    - u_chain1.bit_q_Q ( u_chain1.bit_q Q ) ( spare_c01_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c01_sdfrbpq_1_0_Q ( spare_c01_sdfrbpq_1_0 Q ) ( spare_c01_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( spare_c01_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.bit_q SCD ) + USE SIGNAL ;
    - u_chain2.bit_q_Q ( u_chain2.bit_q Q ) ( spare_c02_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c02_sdfrbpq_1_0_Q ( spare_c02_sdfrbpq_1_0 Q ) ( spare_c02_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( spare_c02_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.bit_q SCD ) + USE SIGNAL ;
    - u_chain3.bit_q_Q ( u_chain3.bit_q Q ) ( spare_c03_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c03_sdfrbpq_1_0_Q ( spare_c03_sdfrbpq_1_0 Q ) ( spare_c03_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( spare_c03_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.bit_q SCD ) + USE SIGNAL ;
    - u_chain4.bit_q_Q ( u_chain4.bit_q Q ) ( spare_c04_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c04_sdfrbpq_1_0_Q ( spare_c04_sdfrbpq_1_0 Q ) ( spare_c04_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( spare_c04_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.bit_q SCD ) + USE SIGNAL ;
    - u_chain5.bit_q_Q ( u_chain5.bit_q Q ) ( spare_c05_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - spare_c05_sdfrbpq_1_0_Q ( spare_c05_sdfrbpq_1_0 Q ) ( spare_c05_sdfrbpq_1_1 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( spare_c05_sdfrbpq_1_1 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.bit_q SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6.bit_q Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.bit_q SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7.bit_q Q ) + USE SIGNAL ;
    - spare_c00_lo_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_sdfrbpq_1_0 D ) ( spare_c00_sdfrbpq_1_1 D ) ( spare_c00_inv_1_0 A ) ( spare_c00_inv_4_0 A ) ( spare_c00_buf_2_0 A ) ( spare_c00_buf_4_0 A ) ( spare_c00_nand2_1_0 A ) ( spare_c00_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c00_lo_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nand2_1_1 A ) ( spare_c00_nand2_1_1 B ) ( spare_c00_nor2_1_0 A ) ( spare_c00_nor2_1_0 B ) ( spare_c00_nor2_1_1 A ) ( spare_c00_nor2_1_1 B ) ( spare_c00_nand3_1_0 A ) ( spare_c00_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c00_lo_2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_nand3_1_0 C ) ( spare_c00_nor3_1_0 A ) ( spare_c00_nor3_1_0 B ) ( spare_c00_nor3_1_0 C ) ( spare_c00_a21oi_1_0 A1 ) ( spare_c00_a21oi_1_0 A2 ) ( spare_c00_a21oi_1_0 B1 ) ( spare_c00_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c00_lo_3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_o21ai_1_0 A2 ) ( spare_c00_o21ai_1_0 B1 ) ( spare_c00_a22oi_1_0 A1 ) ( spare_c00_a22oi_1_0 A2 ) ( spare_c00_a22oi_1_0 B1 ) ( spare_c00_a22oi_1_0 B2 ) ( spare_c00_mux2_1_0 A0 ) ( spare_c00_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c00_lo_4 ( spare_c00_tielo_4 L_LO ) ( spare_c00_mux2_1_0 S ) ( spare_c00_mux2_1_1 A0 ) ( spare_c00_mux2_1_1 A1 ) ( spare_c00_mux2_1_1 S ) ( spare_c00_xor2_1_0 A ) ( spare_c00_xor2_1_0 B ) ( spare_c00_antennanp_0 A ) + USE SIGNAL ;
    - spare_c00_hi_0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_sdfrbpq_1_0 RESET_B ) ( spare_c00_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - eco_limit ( spare_c01_nand2_1_0 Y ) ( spare_c01_sdfrbpq_1_0 D ) + USE SIGNAL ;
    - spare_c01_lo_0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_sdfrbpq_1_1 D ) ( spare_c01_inv_1_0 A ) ( spare_c01_inv_4_0 A ) ( spare_c01_buf_2_0 A ) ( spare_c01_buf_4_0 A ) ( spare_c01_nand2_1_0 A ) ( spare_c01_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c01_lo_1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_nand2_1_1 A ) ( spare_c01_nand2_1_1 B ) ( spare_c01_nor2_1_0 A ) ( spare_c01_nor2_1_0 B ) ( spare_c01_nor2_1_1 A ) ( spare_c01_nor2_1_1 B ) ( spare_c01_nand3_1_0 A ) ( spare_c01_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c01_lo_2 ( spare_c01_tielo_2 L_LO ) ( spare_c01_nand3_1_0 C ) ( spare_c01_nor3_1_0 A ) ( spare_c01_nor3_1_0 B ) ( spare_c01_nor3_1_0 C ) ( spare_c01_a21oi_1_0 A1 ) ( spare_c01_a21oi_1_0 A2 ) ( spare_c01_a21oi_1_0 B1 ) ( spare_c01_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c01_lo_3 ( spare_c01_tielo_3 L_LO ) ( spare_c01_o21ai_1_0 A2 ) ( spare_c01_o21ai_1_0 B1 ) ( spare_c01_a22oi_1_0 A1 ) ( spare_c01_a22oi_1_0 A2 ) ( spare_c01_a22oi_1_0 B1 ) ( spare_c01_a22oi_1_0 B2 ) ( spare_c01_mux2_1_0 A0 ) ( spare_c01_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c01_lo_4 ( spare_c01_tielo_4 L_LO ) ( spare_c01_mux2_1_0 S ) ( spare_c01_mux2_1_1 A0 ) ( spare_c01_mux2_1_1 A1 ) ( spare_c01_mux2_1_1 S ) ( spare_c01_xor2_1_0 A ) ( spare_c01_xor2_1_0 B ) ( spare_c01_antennanp_0 A ) + USE SIGNAL ;
    - spare_c01_hi_0 ( spare_c01_tiehi_0 L_HI ) ( spare_c01_sdfrbpq_1_0 RESET_B ) ( spare_c01_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - spare_c02_lo_0 ( spare_c02_tielo_0 L_LO ) ( spare_c02_sdfrbpq_1_0 D ) ( spare_c02_sdfrbpq_1_1 D ) ( spare_c02_inv_1_0 A ) ( spare_c02_inv_4_0 A ) ( spare_c02_buf_2_0 A ) ( spare_c02_buf_4_0 A ) ( spare_c02_nand2_1_0 A ) ( spare_c02_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c02_lo_1 ( spare_c02_tielo_1 L_LO ) ( spare_c02_nand2_1_1 A ) ( spare_c02_nand2_1_1 B ) ( spare_c02_nor2_1_0 A ) ( spare_c02_nor2_1_0 B ) ( spare_c02_nor2_1_1 A ) ( spare_c02_nor2_1_1 B ) ( spare_c02_nand3_1_0 A ) ( spare_c02_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c02_lo_2 ( spare_c02_tielo_2 L_LO ) ( spare_c02_nand3_1_0 C ) ( spare_c02_nor3_1_0 A ) ( spare_c02_nor3_1_0 B ) ( spare_c02_nor3_1_0 C ) ( spare_c02_a21oi_1_0 A1 ) ( spare_c02_a21oi_1_0 A2 ) ( spare_c02_a21oi_1_0 B1 ) ( spare_c02_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c02_lo_3 ( spare_c02_tielo_3 L_LO ) ( spare_c02_o21ai_1_0 A2 ) ( spare_c02_o21ai_1_0 B1 ) ( spare_c02_a22oi_1_0 A1 ) ( spare_c02_a22oi_1_0 A2 ) ( spare_c02_a22oi_1_0 B1 ) ( spare_c02_a22oi_1_0 B2 ) ( spare_c02_mux2_1_0 A0 ) ( spare_c02_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c02_lo_4 ( spare_c02_tielo_4 L_LO ) ( spare_c02_mux2_1_0 S ) ( spare_c02_mux2_1_1 A0 ) ( spare_c02_mux2_1_1 A1 ) ( spare_c02_mux2_1_1 S ) ( spare_c02_xor2_1_0 A ) ( spare_c02_xor2_1_0 B ) ( spare_c02_antennanp_0 A ) + USE SIGNAL ;
    - spare_c02_hi_0 ( spare_c02_tiehi_0 L_HI ) ( spare_c02_sdfrbpq_1_0 RESET_B ) ( spare_c02_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - spare_c03_lo_0 ( spare_c03_tielo_0 L_LO ) ( spare_c03_sdfrbpq_1_0 D ) ( spare_c03_sdfrbpq_1_1 D ) ( spare_c03_inv_1_0 A ) ( spare_c03_inv_4_0 A ) ( spare_c03_buf_2_0 A ) ( spare_c03_buf_4_0 A ) ( spare_c03_nand2_1_0 A ) ( spare_c03_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c03_lo_1 ( spare_c03_tielo_1 L_LO ) ( spare_c03_nand2_1_1 A ) ( spare_c03_nand2_1_1 B ) ( spare_c03_nor2_1_0 A ) ( spare_c03_nor2_1_0 B ) ( spare_c03_nor2_1_1 A ) ( spare_c03_nor2_1_1 B ) ( spare_c03_nand3_1_0 A ) ( spare_c03_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c03_lo_2 ( spare_c03_tielo_2 L_LO ) ( spare_c03_nand3_1_0 C ) ( spare_c03_nor3_1_0 A ) ( spare_c03_nor3_1_0 B ) ( spare_c03_nor3_1_0 C ) ( spare_c03_a21oi_1_0 A1 ) ( spare_c03_a21oi_1_0 A2 ) ( spare_c03_a21oi_1_0 B1 ) ( spare_c03_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c03_lo_3 ( spare_c03_tielo_3 L_LO ) ( spare_c03_o21ai_1_0 A2 ) ( spare_c03_o21ai_1_0 B1 ) ( spare_c03_a22oi_1_0 A1 ) ( spare_c03_a22oi_1_0 A2 ) ( spare_c03_a22oi_1_0 B1 ) ( spare_c03_a22oi_1_0 B2 ) ( spare_c03_mux2_1_0 A0 ) ( spare_c03_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c03_lo_4 ( spare_c03_tielo_4 L_LO ) ( spare_c03_mux2_1_0 S ) ( spare_c03_mux2_1_1 A0 ) ( spare_c03_mux2_1_1 A1 ) ( spare_c03_mux2_1_1 S ) ( spare_c03_xor2_1_0 A ) ( spare_c03_xor2_1_0 B ) ( spare_c03_antennanp_0 A ) + USE SIGNAL ;
    - spare_c03_hi_0 ( spare_c03_tiehi_0 L_HI ) ( spare_c03_sdfrbpq_1_0 RESET_B ) ( spare_c03_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - spare_c04_lo_0 ( spare_c04_tielo_0 L_LO ) ( spare_c04_sdfrbpq_1_0 D ) ( spare_c04_sdfrbpq_1_1 D ) ( spare_c04_inv_1_0 A ) ( spare_c04_inv_4_0 A ) ( spare_c04_buf_2_0 A ) ( spare_c04_buf_4_0 A ) ( spare_c04_nand2_1_0 A ) ( spare_c04_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c04_lo_1 ( spare_c04_tielo_1 L_LO ) ( spare_c04_nand2_1_1 A ) ( spare_c04_nand2_1_1 B ) ( spare_c04_nor2_1_0 A ) ( spare_c04_nor2_1_0 B ) ( spare_c04_nor2_1_1 A ) ( spare_c04_nor2_1_1 B ) ( spare_c04_nand3_1_0 A ) ( spare_c04_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c04_lo_2 ( spare_c04_tielo_2 L_LO ) ( spare_c04_nand3_1_0 C ) ( spare_c04_nor3_1_0 A ) ( spare_c04_nor3_1_0 B ) ( spare_c04_nor3_1_0 C ) ( spare_c04_a21oi_1_0 A1 ) ( spare_c04_a21oi_1_0 A2 ) ( spare_c04_a21oi_1_0 B1 ) ( spare_c04_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c04_lo_3 ( spare_c04_tielo_3 L_LO ) ( spare_c04_o21ai_1_0 A2 ) ( spare_c04_o21ai_1_0 B1 ) ( spare_c04_a22oi_1_0 A1 ) ( spare_c04_a22oi_1_0 A2 ) ( spare_c04_a22oi_1_0 B1 ) ( spare_c04_a22oi_1_0 B2 ) ( spare_c04_mux2_1_0 A0 ) ( spare_c04_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c04_lo_4 ( spare_c04_tielo_4 L_LO ) ( spare_c04_mux2_1_0 S ) ( spare_c04_mux2_1_1 A0 ) ( spare_c04_mux2_1_1 A1 ) ( spare_c04_mux2_1_1 S ) ( spare_c04_xor2_1_0 A ) ( spare_c04_xor2_1_0 B ) ( spare_c04_antennanp_0 A ) + USE SIGNAL ;
    - spare_c04_hi_0 ( spare_c04_tiehi_0 L_HI ) ( spare_c04_sdfrbpq_1_0 RESET_B ) ( spare_c04_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
    - spare_c05_lo_0 ( spare_c05_tielo_0 L_LO ) ( spare_c05_sdfrbpq_1_0 D ) ( spare_c05_sdfrbpq_1_1 D ) ( spare_c05_inv_1_0 A ) ( spare_c05_inv_4_0 A ) ( spare_c05_buf_2_0 A ) ( spare_c05_buf_4_0 A ) ( spare_c05_nand2_1_0 A ) ( spare_c05_nand2_1_0 B ) + USE SIGNAL ;
    - spare_c05_lo_1 ( spare_c05_tielo_1 L_LO ) ( spare_c05_nand2_1_1 A ) ( spare_c05_nand2_1_1 B ) ( spare_c05_nor2_1_0 A ) ( spare_c05_nor2_1_0 B ) ( spare_c05_nor2_1_1 A ) ( spare_c05_nor2_1_1 B ) ( spare_c05_nand3_1_0 A ) ( spare_c05_nand3_1_0 B ) + USE SIGNAL ;
    - spare_c05_lo_2 ( spare_c05_tielo_2 L_LO ) ( spare_c05_nand3_1_0 C ) ( spare_c05_nor3_1_0 A ) ( spare_c05_nor3_1_0 B ) ( spare_c05_nor3_1_0 C ) ( spare_c05_a21oi_1_0 A1 ) ( spare_c05_a21oi_1_0 A2 ) ( spare_c05_a21oi_1_0 B1 ) ( spare_c05_o21ai_1_0 A1 ) + USE SIGNAL ;
    - spare_c05_lo_3 ( spare_c05_tielo_3 L_LO ) ( spare_c05_o21ai_1_0 A2 ) ( spare_c05_o21ai_1_0 B1 ) ( spare_c05_a22oi_1_0 A1 ) ( spare_c05_a22oi_1_0 A2 ) ( spare_c05_a22oi_1_0 B1 ) ( spare_c05_a22oi_1_0 B2 ) ( spare_c05_mux2_1_0 A0 ) ( spare_c05_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_c05_lo_4 ( spare_c05_tielo_4 L_LO ) ( spare_c05_mux2_1_0 S ) ( spare_c05_mux2_1_1 A0 ) ( spare_c05_mux2_1_1 A1 ) ( spare_c05_mux2_1_1 S ) ( spare_c05_xor2_1_0 A ) ( spare_c05_xor2_1_0 B ) ( spare_c05_antennanp_0 A ) + USE SIGNAL ;
    - spare_c05_hi_0 ( spare_c05_tiehi_0 L_HI ) ( spare_c05_sdfrbpq_1_0 RESET_B ) ( spare_c05_sdfrbpq_1_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
