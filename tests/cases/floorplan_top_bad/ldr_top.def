VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72036 40500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1314 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1314 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 38610 N DO 1314 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_slice0 ldr_slice + FIXED ( 6048 22140 ) N ;
    - u_slice1 ldr_slice + FIXED ( 48114 22140 ) FN ;
    - u_slice2 ldr_slice + FIXED ( 6048 6210 ) N ;
    - u_slice3 ldr_slice + FIXED ( 48114 6210 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 26568 12150 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - sr_valid[0] + NET sr_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29160 ) N ;
    - rq_valid + NET rq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + FIXED ( 30000 40460 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 70956 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - sr_valid[0] ( PIN sr_valid[0] ) ( buffer0 A ) + USE SIGNAL ;
    - rq_valid ( PIN rq_valid ) ( buffer1 Y ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) ( u_slice0 sr_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
