VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO det_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN det_tile 0 0 ;
  SIZE 40.176 BY 30.24 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.776 10.068 40.176 10.092 ;
    END
  END clk
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.776 15.060 40.176 15.084 ;
    END
  END tone_valid
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.776 20.052 40.176 20.076 ;
    END
  END llr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 5.000 38.676 5.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 7.160 38.676 7.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 40.176 30.24 ;
    LAYER M2 ;
      RECT 0 0 40.176 30.24 ;
    LAYER M3 ;
      RECT 0 0 40.176 30.24 ;
  END
END det_tile

END LIBRARY
