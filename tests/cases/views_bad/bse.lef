VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bse
  FOREIGN bse 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 40 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  28 5 32 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  68 5 72 45 ;
    END
  END VSS
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.9 49.28 20.1 50 ;
    END
  END a_in
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 40 ;
  END
END bse
END LIBRARY
