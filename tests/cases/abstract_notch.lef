VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zuera_rg
  FOREIGN zuera_rg 0 0 ;
  CLASS BLOCK ;
  SIZE 200.88 BY 182.52 ;
  PIN lane0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.988 0.024 20.012 ;
    END
  END lane0_valid
  PIN link0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.236 119.988 91.26 120.012 ;
    END
  END link0_valid
  PIN link4_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  149.988 82.056 150.012 82.104 ;
    END
  END link4_valid
  OBS
    LAYER M1 ;
     RECT  0 0 200.88 182.52 ;
    LAYER M2 ;
     RECT  0 0 200.88 82.08 ;
     RECT  0 82.08 91.26 182.52 ;
  END
END zuera_rg

END LIBRARY
