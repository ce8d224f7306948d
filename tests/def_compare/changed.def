VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M2 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 6 ;
    - u_driver INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - spare_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
    - spare_tie TIELOx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 0 5004 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 17200 1350 ) ;
END SPECIALNETS
NETS 6 ;
    - in ( PIN in ) ( u_driver A ) + USE SIGNAL
      + ROUTED M4 ( 0 5004 ) ( 2097 * )
      NEW M3 ( 2097 5004 ) ( * 1215 )
      NEW M3 ( 2097 5004 ) VIA34
      NEW M2 ( 2097 1215 ) VIA23_1_3_36_36
      NEW M1 ( 2097 1215 ) VIA12 ;
    - net_long ( u_driver Y ) ( u_far A ) ( spare_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2205 1305 ) ( 2300 * )
      NEW M3 ( 2300 1305 ) ( * 1308 )
      NEW M5 ( 2300 1308 ) ( * 7000 )
      NEW M6 ( 2300 7000 ) ( 14100 * )
      NEW M5 ( 14100 7000 ) ( * 1308 )
      NEW M3 ( 14100 1305 ) ( * 1308 )
      NEW M2 ( 14061 1305 ) ( 14100 * )
      NEW M5 ( 2300 7000 ) VIA56
      NEW M5 ( 14100 7000 ) VIA56
      NEW M4 ( 2300 1308 ) VIA45
      NEW M4 ( 14100 1308 ) VIA45
      NEW M3 ( 2300 1308 ) VIA34
      NEW M3 ( 14100 1308 ) VIA34
      NEW M2 ( 2300 1305 ) VIA23
      NEW M2 ( 14100 1305 ) VIA23
      NEW M1 ( 2205 1305 ) VIA12
      NEW M1 ( 14061 1305 ) VIA12
      NEW M3 ( 2300 1308 ) ( * 1485 )
      NEW M2 ( 2300 1485 ) ( 5097 * )
      NEW M2 ( 2300 1485 ) VIA23
      NEW M1 ( 5097 1485 ) VIA12 ;
    - net_mid ( u_far Y ) + USE SIGNAL ;
    - tie_low ( spare_tie L ) + USE SIGNAL ;
    - out ( u_load Y ) + USE SIGNAL ;
    - eco_new ( spare_0 Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 5205 1215 ) ( 8097 * )
      NEW M1 ( 5205 1215 ) VIA12
      NEW M1 ( 8097 1215 ) VIA12 ;
END NETS
END DESIGN
