VERSION 5.8 ;
DESIGN ldr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136512 98280 ) ;
COMPONENTS 3 ;
    - u_ring_b0.u_macro fakeregfile_128x64 + FIXED ( 2188 2160 ) N ;
    - u_filter_m0.u_macro fakeregfile_128x64 + FIXED ( 95596 63600 ) FN ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 68256 98220 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 69120 98220 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 576 + SHAPE STRIPE ( 0 10000 ) ( 136512 10000 )
      NEW M5 576 + SHAPE STRIPE ( 0 30000 ) ( 136512 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 576 + SHAPE STRIPE ( 0 20000 ) ( 136512 20000 )
      NEW M5 576 + SHAPE STRIPE ( 0 40000 ) ( 136512 40000 ) ;
END SPECIALNETS
END DESIGN
