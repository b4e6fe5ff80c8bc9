VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11340 7560 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1350 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 1620 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 1890 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 2160 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 2430 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 2700 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 2970 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 3240 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 3510 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 3780 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 4050 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 4320 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 4590 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 4860 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 5130 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 5400 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 5670 N DO 130 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 5940 FS DO 130 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 6210 N DO 130 BY 1 STEP 54 0 ;
COMPONENTS 89 ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - u_flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - u_flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - u_flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - u_flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
    - u_flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - u_flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - u_flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - u_flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - u_flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) FS ;
    - u_flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - u_flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
    - u_flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) FS ;
    - u_flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1620 ) FS ;
    - u_flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - u_flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - u_flop20 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - u_flop21 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - u_flop22 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
    - u_flop23 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1890 ) N ;
    - u_flop24 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - u_flop25 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - u_flop26 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
    - u_flop27 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) FS ;
    - u_flop28 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) FS ;
    - u_flop29 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) FS ;
    - u_flop30 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - u_flop31 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - u_flop32 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - u_flop33 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - u_flop34 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - u_flop35 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - u_flop36 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) FS ;
    - u_flop37 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) FS ;
    - u_flop38 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2700 ) FS ;
    - u_flop39 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2700 ) FS ;
    - u_flop40 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2700 ) FS ;
    - u_flop41 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2700 ) FS ;
    - u_flop42 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - u_flop43 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - u_flop44 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - u_flop45 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - u_flop46 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2970 ) N ;
    - u_flop47 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - u_flop48 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - u_flop49 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) FS ;
    - u_flop50 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) FS ;
    - u_flop51 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) FS ;
    - u_flop52 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - u_flop53 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3240 ) FS ;
    - u_flop54 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - u_flop55 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - u_flop56 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - u_flop57 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - u_flop58 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3510 ) N ;
    - u_flop59 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3510 ) N ;
    - u_flop60 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3780 ) FS ;
    - u_flop61 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3780 ) FS ;
    - u_flop62 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3780 ) FS ;
    - u_flop63 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3780 ) FS ;
    - u_flop64 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 3780 ) FS ;
    - u_flop65 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3780 ) FS ;
    - u_flop66 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - u_flop67 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
    - u_flop68 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
    - u_flop69 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4050 ) N ;
    - u_flop70 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4050 ) N ;
    - u_flop71 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 4050 ) N ;
    - u_flop72 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) FS ;
    - u_flop73 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4320 ) FS ;
    - u_flop74 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) FS ;
    - u_flop75 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4320 ) FS ;
    - u_flop76 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4320 ) FS ;
    - u_flop77 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 4320 ) FS ;
    - u_flop78 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - u_flop79 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4590 ) N ;
    - u_flop80 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
    - u_flop81 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - u_flop82 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4590 ) N ;
    - u_flop83 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 4590 ) N ;
    - u_flop84 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4860 ) FS ;
    - u_flop85 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 4860 ) FS ;
    - u_flop86 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4860 ) FS ;
    - u_flop87 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 4860 ) FS ;
    - u_flop88 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4860 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 1500 7560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -12 ) ( 60 12 )
        + FIXED ( 3000 7560 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5670 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1620 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11340 1620 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 1080 ) ( 9180 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 1620 ) ( 9180 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 9180 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2700 ) ( 9180 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3240 ) ( 9180 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3780 ) ( 9180 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4320 ) ( 9180 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4860 ) ( 9180 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 5400 ) ( 9180 5400 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 5940 ) ( 9180 5940 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 6480 ) ( 9180 6480 )
      NEW M5 120 + SHAPE STRIPE ( 1500 0 ) ( 1500 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 1350 ) ( 9180 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 1890 ) ( 9180 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 9180 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2970 ) ( 9180 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 3510 ) ( 9180 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4050 ) ( 9180 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 4590 ) ( 9180 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 5130 ) ( 9180 5130 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 5670 ) ( 9180 5670 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 6210 ) ( 9180 6210 )
      NEW M5 120 + SHAPE STRIPE ( 3000 0 ) ( 3000 7560 ) ;
END SPECIALNETS
NETS 91 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) ( u_flop5 CLK ) ( u_flop6 CLK ) ( u_flop7 CLK ) ( u_flop8 CLK ) ( u_flop9 CLK ) ( u_flop10 CLK ) ( u_flop11 CLK ) ( u_flop12 CLK ) ( u_flop13 CLK ) ( u_flop14 CLK ) ( u_flop15 CLK ) ( u_flop16 CLK ) ( u_flop17 CLK ) ( u_flop18 CLK ) ( u_flop19 CLK ) ( u_flop20 CLK ) ( u_flop21 CLK ) ( u_flop22 CLK ) ( u_flop23 CLK ) ( u_flop24 CLK ) ( u_flop25 CLK ) ( u_flop26 CLK ) ( u_flop27 CLK ) ( u_flop28 CLK ) ( u_flop29 CLK ) ( u_flop30 CLK ) ( u_flop31 CLK ) ( u_flop32 CLK ) ( u_flop33 CLK ) ( u_flop34 CLK ) ( u_flop35 CLK ) ( u_flop36 CLK ) ( u_flop37 CLK ) ( u_flop38 CLK ) ( u_flop39 CLK ) ( u_flop40 CLK ) ( u_flop41 CLK ) ( u_flop42 CLK ) ( u_flop43 CLK ) ( u_flop44 CLK ) ( u_flop45 CLK ) ( u_flop46 CLK ) ( u_flop47 CLK ) ( u_flop48 CLK ) ( u_flop49 CLK ) ( u_flop50 CLK ) ( u_flop51 CLK ) ( u_flop52 CLK ) ( u_flop53 CLK ) ( u_flop54 CLK ) ( u_flop55 CLK ) ( u_flop56 CLK ) ( u_flop57 CLK ) ( u_flop58 CLK ) ( u_flop59 CLK ) ( u_flop60 CLK ) ( u_flop61 CLK ) ( u_flop62 CLK ) ( u_flop63 CLK ) ( u_flop64 CLK ) ( u_flop65 CLK ) ( u_flop66 CLK ) ( u_flop67 CLK ) ( u_flop68 CLK ) ( u_flop69 CLK ) ( u_flop70 CLK ) ( u_flop71 CLK ) ( u_flop72 CLK ) ( u_flop73 CLK ) ( u_flop74 CLK ) ( u_flop75 CLK ) ( u_flop76 CLK ) ( u_flop77 CLK ) ( u_flop78 CLK ) ( u_flop79 CLK ) ( u_flop80 CLK ) ( u_flop81 CLK ) ( u_flop82 CLK ) ( u_flop83 CLK ) ( u_flop84 CLK ) ( u_flop85 CLK ) ( u_flop86 CLK ) ( u_flop87 CLK ) ( u_flop88 CLK ) + USE CLOCK
      + ROUTED M5 ( 5670 0 ) ( 5670 1215 ) VIA45
      NEW M4 ( 2160 1215 ) ( 9180 1215 ) ;
    - d ( PIN d ) ( u_flop0 D ) + USE SIGNAL
      + ROUTED M2 ( 0 1620 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1620 ) ( * 1215 ) ;
    - chain_1 ( u_flop0 QN ) ( u_flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1215 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1215 ) ( * 1215 ) ;
    - chain_2 ( u_flop1 QN ) ( u_flop2 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1215 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1215 ) ( * 1215 ) ;
    - chain_3 ( u_flop2 QN ) ( u_flop3 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1215 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 1215 ) ( * 1215 ) ;
    - chain_4 ( u_flop3 QN ) ( u_flop4 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 1215 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 1215 ) ( * 1215 ) ;
    - chain_5 ( u_flop4 QN ) ( u_flop5 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 1215 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 1215 ) ( * 1215 ) ;
    - chain_6 ( u_flop5 QN ) ( u_flop6 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 1215 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1215 ) ( * 1485 ) ;
    - chain_7 ( u_flop6 QN ) ( u_flop7 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1485 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1485 ) ( * 1485 ) ;
    - chain_8 ( u_flop7 QN ) ( u_flop8 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1485 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1485 ) ( * 1485 ) ;
    - chain_9 ( u_flop8 QN ) ( u_flop9 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1485 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 1485 ) ( * 1485 ) ;
    - chain_10 ( u_flop9 QN ) ( u_flop10 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 1485 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 1485 ) ( * 1485 ) ;
    - chain_11 ( u_flop10 QN ) ( u_flop11 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 1485 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 1485 ) ( * 1485 ) ;
    - chain_12 ( u_flop11 QN ) ( u_flop12 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 1485 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1485 ) ( * 1755 ) ;
    - chain_13 ( u_flop12 QN ) ( u_flop13 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 1755 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 1755 ) ( * 1755 ) ;
    - chain_14 ( u_flop13 QN ) ( u_flop14 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 1755 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 1755 ) ( * 1755 ) ;
    - chain_15 ( u_flop14 QN ) ( u_flop15 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 1755 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 1755 ) ( * 1755 ) ;
    - chain_16 ( u_flop15 QN ) ( u_flop16 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 1755 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 1755 ) ( * 1755 ) ;
    - chain_17 ( u_flop16 QN ) ( u_flop17 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 1755 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 1755 ) ( * 1755 ) ;
    - chain_18 ( u_flop17 QN ) ( u_flop18 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 1755 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 1755 ) ( * 2025 ) ;
    - chain_19 ( u_flop18 QN ) ( u_flop19 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2025 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2025 ) ( * 2025 ) ;
    - chain_20 ( u_flop19 QN ) ( u_flop20 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2025 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2025 ) ( * 2025 ) ;
    - chain_21 ( u_flop20 QN ) ( u_flop21 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2025 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 2025 ) ( * 2025 ) ;
    - chain_22 ( u_flop21 QN ) ( u_flop22 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 2025 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 2025 ) ( * 2025 ) ;
    - chain_23 ( u_flop22 QN ) ( u_flop23 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 2025 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 2025 ) ( * 2025 ) ;
    - chain_24 ( u_flop23 QN ) ( u_flop24 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 2025 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2025 ) ( * 2295 ) ;
    - chain_25 ( u_flop24 QN ) ( u_flop25 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2295 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2295 ) ( * 2295 ) ;
    - chain_26 ( u_flop25 QN ) ( u_flop26 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2295 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2295 ) ( * 2295 ) ;
    - chain_27 ( u_flop26 QN ) ( u_flop27 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2295 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 2295 ) ( * 2295 ) ;
    - chain_28 ( u_flop27 QN ) ( u_flop28 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 2295 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 2295 ) ( * 2295 ) ;
    - chain_29 ( u_flop28 QN ) ( u_flop29 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 2295 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 2295 ) ( * 2295 ) ;
    - chain_30 ( u_flop29 QN ) ( u_flop30 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 2295 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2295 ) ( * 2565 ) ;
    - chain_31 ( u_flop30 QN ) ( u_flop31 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2565 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2565 ) ( * 2565 ) ;
    - chain_32 ( u_flop31 QN ) ( u_flop32 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2565 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2565 ) ( * 2565 ) ;
    - chain_33 ( u_flop32 QN ) ( u_flop33 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2565 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 2565 ) ( * 2565 ) ;
    - chain_34 ( u_flop33 QN ) ( u_flop34 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 2565 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 2565 ) ( * 2565 ) ;
    - chain_35 ( u_flop34 QN ) ( u_flop35 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 2565 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 2565 ) ( * 2565 ) ;
    - chain_36 ( u_flop35 QN ) ( u_flop36 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 2565 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2565 ) ( * 2835 ) ;
    - chain_37 ( u_flop36 QN ) ( u_flop37 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 2835 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 2835 ) ( * 2835 ) ;
    - chain_38 ( u_flop37 QN ) ( u_flop38 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 2835 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 2835 ) ( * 2835 ) ;
    - chain_39 ( u_flop38 QN ) ( u_flop39 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 2835 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 2835 ) ( * 2835 ) ;
    - chain_40 ( u_flop39 QN ) ( u_flop40 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 2835 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 2835 ) ( * 2835 ) ;
    - chain_41 ( u_flop40 QN ) ( u_flop41 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 2835 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 2835 ) ( * 2835 ) ;
    - chain_42 ( u_flop41 QN ) ( u_flop42 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 2835 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 2835 ) ( * 3105 ) ;
    - chain_43 ( u_flop42 QN ) ( u_flop43 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 3105 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 3105 ) ( * 3105 ) ;
    - chain_44 ( u_flop43 QN ) ( u_flop44 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 3105 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 3105 ) ( * 3105 ) ;
    - chain_45 ( u_flop44 QN ) ( u_flop45 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 3105 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 3105 ) ( * 3105 ) ;
    - chain_46 ( u_flop45 QN ) ( u_flop46 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 3105 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 3105 ) ( * 3105 ) ;
    - chain_47 ( u_flop46 QN ) ( u_flop47 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 3105 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 3105 ) ( * 3105 ) ;
    - chain_48 ( u_flop47 QN ) ( u_flop48 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 3105 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 3105 ) ( * 3375 ) ;
    - chain_49 ( u_flop48 QN ) ( u_flop49 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 3375 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 3375 ) ( * 3375 ) ;
    - chain_50 ( u_flop49 QN ) ( u_flop50 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 3375 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 3375 ) ( * 3375 ) ;
    - chain_51 ( u_flop50 QN ) ( u_flop51 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 3375 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 3375 ) ( * 3375 ) ;
    - chain_52 ( u_flop51 QN ) ( u_flop52 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 3375 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 3375 ) ( * 3375 ) ;
    - chain_53 ( u_flop52 QN ) ( u_flop53 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 3375 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 3375 ) ( * 3375 ) ;
    - chain_54 ( u_flop53 QN ) ( u_flop54 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 3375 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 3375 ) ( * 3645 ) ;
    - chain_55 ( u_flop54 QN ) ( u_flop55 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 3645 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 3645 ) ( * 3645 ) ;
    - chain_56 ( u_flop55 QN ) ( u_flop56 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 3645 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 3645 ) ( * 3645 ) ;
    - chain_57 ( u_flop56 QN ) ( u_flop57 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 3645 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 3645 ) ( * 3645 ) ;
    - chain_58 ( u_flop57 QN ) ( u_flop58 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 3645 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 3645 ) ( * 3645 ) ;
    - chain_59 ( u_flop58 QN ) ( u_flop59 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 3645 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 3645 ) ( * 3645 ) ;
    - chain_60 ( u_flop59 QN ) ( u_flop60 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 3645 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 3645 ) ( * 3915 ) ;
    - chain_61 ( u_flop60 QN ) ( u_flop61 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 3915 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 3915 ) ( * 3915 ) ;
    - chain_62 ( u_flop61 QN ) ( u_flop62 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 3915 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 3915 ) ( * 3915 ) ;
    - chain_63 ( u_flop62 QN ) ( u_flop63 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 3915 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 3915 ) ( * 3915 ) ;
    - chain_64 ( u_flop63 QN ) ( u_flop64 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 3915 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 3915 ) ( * 3915 ) ;
    - chain_65 ( u_flop64 QN ) ( u_flop65 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 3915 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 3915 ) ( * 3915 ) ;
    - chain_66 ( u_flop65 QN ) ( u_flop66 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 3915 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 3915 ) ( * 4185 ) ;
    - chain_67 ( u_flop66 QN ) ( u_flop67 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 4185 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 4185 ) ( * 4185 ) ;
    - chain_68 ( u_flop67 QN ) ( u_flop68 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 4185 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 4185 ) ( * 4185 ) ;
    - chain_69 ( u_flop68 QN ) ( u_flop69 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 4185 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 4185 ) ( * 4185 ) ;
    - chain_70 ( u_flop69 QN ) ( u_flop70 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 4185 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 4185 ) ( * 4185 ) ;
    - chain_71 ( u_flop70 QN ) ( u_flop71 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 4185 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 4185 ) ( * 4185 ) ;
    - chain_72 ( u_flop71 QN ) ( u_flop72 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 4185 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 4185 ) ( * 4455 ) ;
    - chain_73 ( u_flop72 QN ) ( u_flop73 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 4455 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 4455 ) ( * 4455 ) ;
    - chain_74 ( u_flop73 QN ) ( u_flop74 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 4455 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 4455 ) ( * 4455 ) ;
    - chain_75 ( u_flop74 QN ) ( u_flop75 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 4455 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 4455 ) ( * 4455 ) ;
    - chain_76 ( u_flop75 QN ) ( u_flop76 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 4455 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 4455 ) ( * 4455 ) ;
    - chain_77 ( u_flop76 QN ) ( u_flop77 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 4455 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 4455 ) ( * 4455 ) ;
    - chain_78 ( u_flop77 QN ) ( u_flop78 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 4455 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 4455 ) ( * 4725 ) ;
    - chain_79 ( u_flop78 QN ) ( u_flop79 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 4725 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 4725 ) ( * 4725 ) ;
    - chain_80 ( u_flop79 QN ) ( u_flop80 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 4725 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 4725 ) ( * 4725 ) ;
    - chain_81 ( u_flop80 QN ) ( u_flop81 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 4725 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 4725 ) ( * 4725 ) ;
    - chain_82 ( u_flop81 QN ) ( u_flop82 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 4725 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 4725 ) ( * 4725 ) ;
    - chain_83 ( u_flop82 QN ) ( u_flop83 D ) + USE SIGNAL
      + ROUTED M2 ( 7280 4725 ) ( 7760 * ) VIA23
      NEW M3 ( 7760 4725 ) ( * 4725 ) ;
    - chain_84 ( u_flop83 QN ) ( u_flop84 D ) + USE SIGNAL
      + ROUTED M2 ( 8360 4725 ) ( 2360 * ) VIA23
      NEW M3 ( 2360 4725 ) ( * 4995 ) ;
    - chain_85 ( u_flop84 QN ) ( u_flop85 D ) + USE SIGNAL
      + ROUTED M2 ( 2960 4995 ) ( 3440 * ) VIA23
      NEW M3 ( 3440 4995 ) ( * 4995 ) ;
    - chain_86 ( u_flop85 QN ) ( u_flop86 D ) + USE SIGNAL
      + ROUTED M2 ( 4040 4995 ) ( 4520 * ) VIA23
      NEW M3 ( 4520 4995 ) ( * 4995 ) ;
    - chain_87 ( u_flop86 QN ) ( u_flop87 D ) + USE SIGNAL
      + ROUTED M2 ( 5120 4995 ) ( 5600 * ) VIA23
      NEW M3 ( 5600 4995 ) ( * 4995 ) ;
    - chain_88 ( u_flop87 QN ) ( u_flop88 D ) + USE SIGNAL
      + ROUTED M2 ( 6200 4995 ) ( 6680 * ) VIA23
      NEW M3 ( 6680 4995 ) ( * 4995 ) ;
    - q ( u_flop88 QN ) ( PIN q ) + USE SIGNAL
      + ROUTED M2 ( 7280 4995 ) ( 11340 * ) VIA23
      NEW M3 ( 11340 4995 ) ( * 1620 ) ;
END NETS
END DESIGN
