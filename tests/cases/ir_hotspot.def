VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hotspot_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 1080 ) ;
VIAS 2 ;
    - via12_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ROWCOL 1 100  ;
    - via23_tap + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_far\[0\] BUFx16f + PLACED ( 16200 270 ) FS ;
    - u_near INVx1 + PLACED ( 4800 270 ) FS ;
    - u_quiet INVx1 + PLACED ( 10000 540 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 18000 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 18000 * )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9000 540 ) via12_rail
      NEW M3 18 + SHAPE STRIPE ( 5000 0 ) ( 5000 1080 )
      NEW M3 18 + SHAPE STRIPE ( 18500 0 ) ( 18500 1080 )
      NEW M2 0 + SHAPE STRIPE ( 5000 540 ) via23_tap ;
END SPECIALNETS
END DESIGN
