VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1808730 1205820 ) ;
VIAS 5 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via5_6_4000_2200_2_4_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 470 530 420  + ROWCOL 2 4  ;
    - via4_5_2810_2200_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 285 50 285  + ROWCOL 4 6  ;
END VIAS
COMPONENTS 5 ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 9600 11340 ) N ;
    - clkbuf_0__2152_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 890880 582120 ) FS ;
    - u_rec_ram0._053_ sg13g2_and3_2 + PLACED ( 1028160 529200 ) S ;
    - u_rec_ram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 935760 1075700 ) N ;
    - u_tab_ram_odd.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1382400 11340 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 1436200 89900 ) ( 1742600 89900 )
      NEW Metal5 2200 + SHAPE STRIPE ( 1386660 110060 ) ( 1794780 110060 )
      NEW Metal5 0 + SHAPE STRIPE ( 1740600 110060 ) via5_6_4000_2200_2_4_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1740600 89900 ) via5_6_4000_2200_2_4_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 1793375 110060 ) via4_5_2810_2200_4_6_480_480
      NEW Metal4 0 + SHAPE STRIPE ( 1793375 69740 ) via4_5_2810_2200_4_6_480_480
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1740600 11120 ) ( 1740600 1194700 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1665000 11120 ) ( 1665000 1194700 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1357440 1088640 ) ( 1377120 1088640 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1357440 1081080 ) ( 1377120 1081080 )
      NEW Metal5 620 + SHAPE DRCFILL ( 1738610 1065960 ) ( 1742590 1065960 )
      NEW Metal3 0 + SHAPE STRIPE ( 1740600 1065960 ) via3_4_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 1740600 1065960 ) via2_3_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 1740600 1065960 ) via1_2_4000_440_1_10_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 1392280 120140 ) ( 1789160 120140 )
      NEW Metal5 2200 + SHAPE STRIPE ( 1392280 99980 ) ( 1789160 99980 )
      NEW Metal5 0 + SHAPE STRIPE ( 1778400 120140 ) via5_6_4000_2200_2_4_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 1778400 99980 ) via5_6_4000_2200_2_4_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 1787755 120140 ) via4_5_2810_2200_4_6_480_480
      NEW Metal4 0 + SHAPE STRIPE ( 1787755 99980 ) via4_5_2810_2200_4_6_480_480
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1778400 11120 ) ( 1778400 1194700 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1702800 11120 ) ( 1702800 1194700 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1357440 1084860 ) ( 1377120 1084860 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 1357440 1077300 ) ( 1377120 1077300 )
      NEW Metal5 620 + SHAPE DRCFILL ( 1776410 1069740 ) ( 1780390 1069740 )
      NEW Metal3 0 + SHAPE STRIPE ( 1778400 1069740 ) via3_4_4000_440_1_10_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 1778400 1069740 ) via2_3_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 1778400 1069740 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
