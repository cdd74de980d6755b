VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail_ends_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 1080 ) ;
VIAS 2 ;
    - via12_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ROWCOL 1 100  ;
    - via23_tap + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_block block + FIXED ( 16000 0 ) N + HALO 2000 0 2000 0 ;
    - u_clkbuf BUFx16f + PLACED ( 4600 270 ) FS ;
    - u_flop DFFx1 + PLACED ( 8000 540 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 14000 270 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 14000 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 14000 810 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 14000 810 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 7000 270 ) via12_rail
      NEW M1 0 + SHAPE FOLLOWPIN ( 7000 810 ) via12_rail
      NEW M2 0 + SHAPE STRIPE ( 5200 270 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 5200 810 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 14000 270 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 14000 810 ) via23_tap ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 14000 540 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 14290 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 7000 540 ) via12_rail
      NEW M2 0 + SHAPE STRIPE ( 5000 0 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 19800 0 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 5000 1080 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 19800 1080 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 5000 540 ) via23_tap
      NEW M2 0 + SHAPE STRIPE ( 14240 540 ) via23_tap ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clk_leaf ( u_clkbuf Y ) ( u_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
