VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssw
  FOREIGN ssw 0 0 ;
  CLASS BLOCK ;
  SIZE 1808.73 BY 1205.82 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1738.6 11.12 1742.6 1194.7 ;
        RECT  1663 11.12 1667 1194.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1776.4 11.12 1780.4 1194.7 ;
        RECT  1700.8 11.12 1704.8 1194.7 ;
    END
  END VSS
  PIN adc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 675.68 0.72 675.88 ;
    END
  END adc_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 479.12 0.72 479.32 ;
    END
  END clk
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  441.02 0 441.22 0.72 ;
    END
  END pclk
  PIN wcs_freq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1808.01 402.74 1808.73 402.94 ;
    END
  END wcs_freq_valid
  OBS
    LAYER Metal1 ;
     RECT  9.6 11.12 483.84 1194.7 ;
     RECT  483.84 11.34 905.76 1194.48 ;
    LAYER Metal2 ;
     RECT  263.9 0.32 265.54 0.52 ;
     RECT  21.02 0.32 25.06 0.695 ;
  END
END ssw

END LIBRARY
