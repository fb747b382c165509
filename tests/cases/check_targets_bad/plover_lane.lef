VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO plover_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN plover_lane 0 0 ;
  SIZE 152.064 BY 75.870 ;
  SYMMETRY X Y ;
  PIN hs[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 37.911 0.100 37.935 ;
    END
  END hs[0]
  PIN word_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 151.964 37.904 152.064 37.936 ;
    END
  END word_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 1.000 151.564 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.160 151.564 3.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 152.064 75.870 ;
    LAYER M2 ;
      RECT 0 0 152.064 75.870 ;
    LAYER M3 ;
      RECT 0 0 152.064 75.870 ;
    LAYER M4 ;
      RECT 0 0 152.064 75.870 ;
    LAYER M5 ;
      RECT 0 0 152.064 75.870 ;
  END
END plover_lane

END LIBRARY
