VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pins_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 0.5 10.5 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0 20.42 0.5 20.92 ;
    END
  END data[0]
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 50 ;
  END
END pins_case
END LIBRARY
