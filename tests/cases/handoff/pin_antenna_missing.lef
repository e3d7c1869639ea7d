VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO antenna_case
  FOREIGN antenna_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  10.1 0 10.3 0.72 ;
    END
  END adc_data[0]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  11.06 0 11.26 0.72 ;
    END
  END adc_data[1]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    # no gate or diffusion area on the net inside
    PORT
      LAYER Metal2 ;
        RECT  12.02 0 12.22 0.72 ;
    END
  END scan_in
  PIN ring_rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 29.28 20.26 30 ;
    END
  END ring_rd_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2 2 6 28 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT  0 0 40 30 ;
  END
END antenna_case

END LIBRARY
