VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174960 194400 ) ;
COMPONENTS 6 ;
    - g_entry\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 0 4320 ) N ;
    - g_entry\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 81378 4320 ) N ;
    - g_rule\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 141710 51120 ) N ;
    - first SDFHx1_ASAP7_75t_SL + PLACED ( 40000 10000 ) N ;
    - second SDFHx1_ASAP7_75t_SL + PLACED ( 50000 10000 ) N ;
    - spare SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 0 ) ( 60 194400 )
        + FIXED ( 10000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40012 0 ) N ;
    - clk_test + NET clk_test + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40108 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40204 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 130012 194400 ) S ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 41012 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 42016 0 ) N ;
    - req_write + NET req_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 90000 ) E ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( spare CLK ) + USE CLOCK ;
    - clk_test ( PIN clk_test ) ( second CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN )
      + ROUTED M7 ( 50000 10000 ) ( 130012 * ) + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
