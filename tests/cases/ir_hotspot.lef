VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3

MACRO BUFx16f
  CLASS CORE ;
  SIZE 1.188 BY 0.27 ;
END BUFx16f

MACRO INVx1
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1

END LIBRARY
