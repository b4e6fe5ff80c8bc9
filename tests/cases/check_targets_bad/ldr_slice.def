VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6696 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 84 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - u_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - u_flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - u_flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) FS ;
    - u_flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - u_flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - u_flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - u_flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - u_flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - u_flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - u_flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - u_flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - u_flop20 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - u_flop21 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - u_flop22 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - u_flop23 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - u_flop24 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) FS ;
    - u_flop25 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - u_flop26 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) FS ;
    - u_flop27 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2700 ) FS ;
    - u_flop28 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - u_flop29 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - u_flop30 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 1500 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 3000 5400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3348 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1620 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6696 1620 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 5616 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 5616 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 5616 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 5616 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 5616 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 5616 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 5616 4320 )
      NEW M5 120 + SHAPE STRIPE ( 1500 0 ) ( 1500 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 5616 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 5616 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 5616 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 5616 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 5616 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 5616 4050 )
      NEW M5 120 + SHAPE STRIPE ( 3000 0 ) ( 3000 5400 ) ;
END SPECIALNETS
NETS 33 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) ( u_flop5 CLK ) ( u_flop6 CLK ) ( u_flop7 CLK ) ( u_flop8 CLK ) ( u_flop9 CLK ) ( u_flop10 CLK ) ( u_flop11 CLK ) ( u_flop12 CLK ) ( u_flop13 CLK ) ( u_flop14 CLK ) ( u_flop15 CLK ) ( u_flop16 CLK ) ( u_flop17 CLK ) ( u_flop18 CLK ) ( u_flop19 CLK ) ( u_flop20 CLK ) ( u_flop21 CLK ) ( u_flop22 CLK ) ( u_flop23 CLK ) ( u_flop24 CLK ) ( u_flop25 CLK ) ( u_flop26 CLK ) ( u_flop27 CLK ) ( u_flop28 CLK ) ( u_flop29 CLK ) ( u_flop30 CLK ) + USE CLOCK
      + ROUTED M5 ( 3348 0 ) ( 3348 1215 ) VIA45
      NEW M4 ( 1080 1215 ) ( 5616 1215 ) ;
    - d ( PIN d ) ( u_flop0 D ) + USE SIGNAL
      + ROUTED M2 ( 0 1620 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 1620 ) ( * 1215 ) ;
    - chain_1 ( u_flop0 QN ) ( u_flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 1215 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1215 ) ( * 1215 ) ;
    - chain_2 ( u_flop1 QN ) ( u_flop2 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1215 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1215 ) ( * 1215 ) ;
    - chain_3 ( u_flop2 QN ) ( u_flop3 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1215 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1215 ) ( * 1215 ) ;
    - chain_4 ( u_flop3 QN ) ( u_flop4 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1215 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 1215 ) ( * 1485 ) ;
    - chain_5 ( u_flop4 QN ) ( u_flop5 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 1485 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1485 ) ( * 1485 ) ;
    - chain_6 ( u_flop5 QN ) ( u_flop6 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1485 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1485 ) ( * 1485 ) ;
    - chain_7 ( u_flop6 QN ) ( u_flop7 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1485 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1485 ) ( * 1485 ) ;
    - chain_8 ( u_flop7 QN ) ( u_flop8 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1485 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 1485 ) ( * 1755 ) ;
    - chain_9 ( u_flop8 QN ) ( u_flop9 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 1755 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1755 ) ( * 1755 ) ;
    - chain_10 ( u_flop9 QN ) ( u_flop10 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1755 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1755 ) ( * 1755 ) ;
    - chain_11 ( u_flop10 QN ) ( u_flop11 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1755 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1755 ) ( * 1755 ) ;
    - chain_12 ( u_flop11 QN ) ( u_flop12 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1755 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 1755 ) ( * 2025 ) ;
    - chain_13 ( u_flop12 QN ) ( u_flop13 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 2025 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2025 ) ( * 2025 ) ;
    - chain_14 ( u_flop13 QN ) ( u_flop14 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2025 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2025 ) ( * 2025 ) ;
    - chain_15 ( u_flop14 QN ) ( u_flop15 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2025 ) ( 4140 * ) VIA23
      NEW M3 ( 4140 2025 ) ( * 2525 ) VIA34
      NEW M4 ( 4140 2525 ) ( 4340 * ) VIA45
      NEW M5 ( 4340 2525 ) ( * 2825 ) VIA56
      NEW M6 ( 4340 2825 ) ( 4520 * ) ;
    - chain_16 ( u_flop15 QN ) ( u_flop16 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2025 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 2025 ) ( * 2295 ) ;
    - chain_17 ( u_flop16 QN ) ( u_flop17 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 2295 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2295 ) ( * 2295 ) ;
    - chain_18 ( u_flop17 QN ) ( u_flop18 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2295 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2295 ) ( * 2295 ) ;
    - chain_19 ( u_flop18 QN ) ( u_flop19 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2295 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2295 ) ( * 2295 ) ;
    - chain_20 ( u_flop19 QN ) ( u_flop20 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2295 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 2295 ) ( * 2565 ) ;
    - chain_21 ( u_flop20 QN ) ( u_flop21 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 2565 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2565 ) ( * 2565 ) ;
    - chain_22 ( u_flop21 QN ) ( u_flop22 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2565 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2565 ) ( * 2565 ) ;
    - chain_23 ( u_flop22 QN ) ( u_flop23 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2565 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2565 ) ( * 2565 ) ;
    - chain_24 ( u_flop23 QN ) ( u_flop24 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2565 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 2565 ) ( * 2835 ) ;
    - chain_25 ( u_flop24 QN ) ( u_flop25 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 2835 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2835 ) ( * 2835 ) ;
    - chain_26 ( u_flop25 QN ) ( u_flop26 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2835 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2835 ) ( * 2835 ) ;
    - chain_27 ( u_flop26 QN ) ( u_flop27 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2835 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2835 ) ( * 2835 ) ;
    - chain_28 ( u_flop27 QN ) ( u_flop28 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2835 ) ( 1280 * ) VIA23
      NEW M3 ( 1280 2835 ) ( * 3105 ) ;
    - chain_29 ( u_flop28 QN ) ( u_flop29 D ) + USE SIGNAL
      + ROUTED M2 ( 1880 3105 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 3105 ) ( * 3105 ) ;
    - chain_30 ( u_flop29 QN ) ( u_flop30 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 3105 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 3105 ) ( * 3105 ) ;
    - q ( u_flop30 QN ) ( PIN q ) + USE SIGNAL
      + ROUTED M2 ( 4040 3105 ) ( 6696 * ) VIA23
      NEW M3 ( 6696 3105 ) ( * 1620 ) ;
END NETS
END DESIGN
