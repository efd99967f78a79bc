# The tapped net's branch lands by a via on a patch of its A0 Metal2, off
# every point and centre line of the A0 wiring
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1581930 1054620 ) ;
COMPONENTS 6 ;
    - output12274 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1568160 601020 ) N ;
    - output12275 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1568160 597240 ) FS ;
    - u_record_writer._4405_ sg13g2_and2_1 + PLACED ( 987360 578340 ) FN ;
    - rebuffer10432 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 924960 582120 ) S ;
    - rebuffer8021 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 986400 582120 ) FS ;
    - spare_c1_nand2_1_0 sg13g2_nand2_1 + FIXED ( 988320 578340 ) N ;
END COMPONENTS
PINS 2 ;
    - srv_pos_err[2] + NET srv_pos_err[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1581570 606480 ) N ;
    - srv_pos_err[3] + NET srv_pos_err[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1581570 601440 ) N ;
END PINS
NETS 3 ;
    - u_record_writer._1305_ ( u_record_writer._4405_ X ) ( rebuffer8021 A ) ( rebuffer10432 A ) ( spare_c1_nand2_1_0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 926400 583800 ) RECT ( 45 -100 565 100 ) 
      NEW Metal4 ( 926400 583800 ) RECT ( -100 45 100 565 ) 
      NEW Metal2 ( 926400 583800 ) RECT ( -100 45 100 565 ) 
      NEW Metal5 ( 926400 583800 ) ( 979680 * )
      NEW Metal4 ( 979680 583800 ) ( * 584220 )
      NEW Metal3 ( 979680 584220 ) ( 986880 * )
      NEW Metal2 ( 986880 581280 ) ( * 584220 )
      NEW Metal2 ( 986880 581280 ) ( 987840 * )
      NEW Metal4 ( 979680 583800 ) Via4_YX
      NEW Metal4 ( 926400 583800 ) Via4_YX
      NEW Metal3 ( 979680 584220 ) Via3_XY
      NEW Metal3 ( 926400 583800 ) Via3_XY
      NEW Metal2 ( 986880 584220 ) Via2_YX
      NEW Metal2 ( 926400 583800 ) Via2_YX
      NEW Metal1 ( 986880 584220 ) Via1_XY
      NEW Metal1 ( 926400 583800 ) Via1_XY
      NEW Metal1 ( 987840 581280 ) Via1_XY
      NEW Metal2 ( 926400 584300 ) Via2_YX
      NEW Metal3 ( 926400 584300 ) ( * 590000 )
      NEW Metal3 ( 926400 590000 ) Via3_XY
      NEW Metal4 ( 926400 590000 ) ( 988800 * )
      NEW Metal3 ( 988800 590000 ) Via3_XY
      NEW Metal3 ( 988800 581280 ) ( * 590000 )
      NEW Metal2 ( 988800 581280 ) Via2_YX
      NEW Metal1 ( 988800 581280 ) Via1_XY ;
    - srv_pos_err[2] ( PIN srv_pos_err[2] ) ( output12274 X ) + USE SIGNAL
      + ROUTED Metal5 ( 1581120 606480 ) ( 1581600 * )
      NEW Metal4 ( 1581120 605640 ) ( * 606480 )
      NEW Metal3 ( 1569600 605640 ) ( 1581120 * )
      NEW Metal2 ( 1569600 603960 ) ( * 605640 )
      NEW Metal4 ( 1581120 606480 ) Via4_YX
      NEW Metal3 ( 1581120 605640 ) Via3_XY
      NEW Metal2 ( 1569600 605640 ) Via2_YX
      NEW Metal1 ( 1569600 603960 ) Via1_YY ;
    - srv_pos_err[3] ( PIN srv_pos_err[3] ) ( output12275 X ) + USE SIGNAL
      + ROUTED Metal3 ( 1581600 601020 ) ( * 601440 )
      NEW Metal3 ( 1569600 601020 ) ( 1581600 * )
      NEW Metal2 ( 1569600 600180 ) ( * 601020 )
      NEW Metal2 ( 1569600 601020 ) Via2_YX
      NEW Metal1 ( 1569600 600180 ) Via1_YY ;
END NETS
END DESIGN
