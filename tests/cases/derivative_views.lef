VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO acl_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 185.76 BY 194.4 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.0 0.0 20.024 0.084 ;
    END
  END clk_core
  OBS
    LAYER M1 ;
      RECT 0 0 185.76 194.4 ;
  END
END acl_slice

MACRO tvsensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 24.0 BY 24.0 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.084 1.024 ;
    END
  END CLK
  OBS
    LAYER M1 ;
      RECT 0 0 24.0 24.0 ;
    LAYER M2 ;
      RECT 0 0 24.0 24.0 ;
    LAYER M3 ;
      RECT 0 0 24.0 24.0 ;
    LAYER M4 ;
      RECT 0 0 24.0 24.0 ;
  END
END tvsensor

END LIBRARY
