# Layout that is mostly hold cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_loop.count_reg sg13g2_sdfrbpq_1 + PLACED ( 9600 11340 ) N ;
    - u_loop._101_ sg13g2_nand2_1 + PLACED ( 20160 11340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 22080 11340 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 24960 11340 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 27840 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 29760 11340 ) N ;
    - FILLER_0_1 sg13g2_fill_4 + PLACED ( 33600 11340 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + PLACED ( 35520 11340 ) N ;
END COMPONENTS
END DESIGN
