VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block_top
  FOREIGN block_top 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.1 1.024 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 9.5 19.5 ;
  END
END block_top

END LIBRARY
