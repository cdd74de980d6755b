VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tvsensor
  CLASS BLOCK ;
  FOREIGN tvsensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 23.552 0.384 23.584 ;
    END
  END CLK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 23.296 0.384 23.328 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 23.168 0.384 23.200 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 23.040 0.384 23.072 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.912 0.384 22.944 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.784 0.384 22.816 ;
    END
  END TRIM[3]
  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.656 0.384 22.688 ;
    END
  END TRIM[4]
  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.528 0.384 22.560 ;
    END
  END TRIM[5]
  PIN SEL[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.400 0.384 22.432 ;
    END
  END SEL[0]
  PIN SEL[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.272 0.384 22.304 ;
    END
  END SEL[1]
  PIN VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 23.552 24.000 23.584 ;
    END
  END VALID
  PIN TEMP[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 23.296 24.000 23.328 ;
    END
  END TEMP[0]
  PIN TEMP[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 23.168 24.000 23.200 ;
    END
  END TEMP[1]
  PIN TEMP[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 23.040 24.000 23.072 ;
    END
  END TEMP[2]
  PIN TEMP[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.912 24.000 22.944 ;
    END
  END TEMP[3]
  PIN TEMP[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.784 24.000 22.816 ;
    END
  END TEMP[4]
  PIN TEMP[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.656 24.000 22.688 ;
    END
  END TEMP[5]
  PIN TEMP[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.528 24.000 22.560 ;
    END
  END TEMP[6]
  PIN TEMP[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.400 24.000 22.432 ;
    END
  END TEMP[7]
  PIN TEMP[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.272 24.000 22.304 ;
    END
  END TEMP[8]
  PIN TEMP[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.144 24.000 22.176 ;
    END
  END TEMP[9]
  PIN TEMP[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 22.016 24.000 22.048 ;
    END
  END TEMP[10]
  PIN TEMP[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.888 24.000 21.920 ;
    END
  END TEMP[11]
  PIN VOLT[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.760 24.000 21.792 ;
    END
  END VOLT[0]
  PIN VOLT[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.632 24.000 21.664 ;
    END
  END VOLT[1]
  PIN VOLT[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.504 24.000 21.536 ;
    END
  END VOLT[2]
  PIN VOLT[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.376 24.000 21.408 ;
    END
  END VOLT[3]
  PIN VOLT[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.248 24.000 21.280 ;
    END
  END VOLT[4]
  PIN VOLT[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 21.120 24.000 21.152 ;
    END
  END VOLT[5]
  PIN VOLT[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 20.992 24.000 21.024 ;
    END
  END VOLT[6]
  PIN VOLT[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 20.864 24.000 20.896 ;
    END
  END VOLT[7]
  PIN VOLT[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 20.736 24.000 20.768 ;
    END
  END VOLT[8]
  PIN VOLT[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.616 20.608 24.000 20.640 ;
    END
  END VOLT[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 6.000 0.000 8.000 24.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 16.000 0.000 18.000 24.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 24.000 ;
  END
END tvsensor

END LIBRARY
