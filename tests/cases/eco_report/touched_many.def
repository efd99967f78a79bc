VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 83 BY 1 STEP 480 0 ;

COMPONENTS 21 ;
    - _0_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - _1_ sg13g2_nand2_1 + PLACED ( 1920 0 ) N ;
    - _2_ sg13g2_nand2_1 + PLACED ( 3840 0 ) N ;
    - _3_ sg13g2_nand2_2 + PLACED ( 5760 0 ) N ;
    - _4_ sg13g2_nand2_1 + PLACED ( 7680 0 ) N ;
    - _5_ sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - _6_ sg13g2_nand2_1 + PLACED ( 11520 0 ) N ;
    - _7_ sg13g2_nand2_1 + PLACED ( 14400 0 ) N ;
    - _8_ sg13g2_nand2_1 + PLACED ( 15360 0 ) N ;
    - _9_ sg13g2_nand2_1 + PLACED ( 17280 0 ) N ;
    - _10_ sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - _11_ sg13g2_nand2_1 + PLACED ( 21120 0 ) N ;
    - _12_ sg13g2_nand2_1 + PLACED ( 23040 0 ) N ;
    - _13_ sg13g2_nand2_1 + PLACED ( 24960 0 ) N ;
    - _14_ sg13g2_nand2_1 + PLACED ( 26880 0 ) N ;
    - _15_ sg13g2_nand2_1 + PLACED ( 28800 0 ) N ;
    - _16_ sg13g2_nand2_1 + PLACED ( 30720 0 ) N ;
    - _17_ sg13g2_nand2_1 + PLACED ( 32640 0 ) N ;
    - _18_ sg13g2_nand2_1 + PLACED ( 34560 0 ) N ;
    - _19_ sg13g2_nand2_1 + PLACED ( 36480 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 38880 0 ) N ;
END COMPONENTS
END DESIGN
