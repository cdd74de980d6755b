VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usedom_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 430000 ) ;
ROW ROW_0 asap7sc7p5t 194000 20000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_slice0 acl_slice + FIXED ( 6480 10000 ) FN ;
    - u_slice1 acl_slice + FIXED ( 265000 10000 ) N ;
    - u_slice2 acl_slice + FIXED ( 6480 215000 ) FN ;
    - u_slice3 acl_slice + FIXED ( 265000 215000 ) FS ;
    - u_actions.u_action0.u_macro fakeram7_2048x39 + FIXED ( 200000 10800 ) N ;
    - u_actions.u_action1.u_macro fakeram7_2048x39 + FIXED ( 230000 10800 ) FN ;
    - u_actions.u_action2.u_macro fakeram7_2048x39 + FIXED ( 200000 258000 ) FN ;
    - u_actions.u_action3.u_macro fakeram7_2048x39 + FIXED ( 230000 258000 ) N ;
    - u_sensor tvsensor + FIXED ( 206000 222000 ) N ;
    - near_sensor INVx1_ASAP7_75t_R + PLACED ( 204000 223000 ) N ;
    - in_gap INVx1_ASAP7_75t_R + PLACED ( 255000 50000 ) N ;
    - spare_lone_inv_0 INVx1_ASAP7_75t_R + PLACED ( 100000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 0 ) ( 800 430000 )
        + FIXED ( 100000 0 ) N ;
    - clk_axi + NET clk_axi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5100 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - clk_sensor + NET clk_sensor + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 499958 210000 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 220000 42 ) N ;
    - key_data[1] + NET key_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 210000 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 300000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
