VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stub_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_drv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - spare_0 INVx1_ASAP7_75t_R + PLACED ( 9216 1080 ) N ;
    - spare_1 INVx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - eco_stub_0 + NET eco_branch_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 14027 2000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - eco_move ( spare_0 Y ) ( u_far A ) + USE SIGNAL
      + ROUTED M2 ( 9351 1251 ) ( 14027 * )
      NEW M1 ( 9351 1251 ) VIA12
      NEW M1 ( 14027 1251 ) VIA12 ;
    - eco_branch_0 ( PIN eco_stub_0 ) ( spare_1 A ) + USE SIGNAL
      + ROUTED M4 ( 12027 2000 ) ( 14027 * )
      NEW M3 ( 12027 1215 ) ( * 2000 )
      NEW M1 ( 12027 1215 ) VIA12
      NEW M2 ( 12027 1215 ) VIA23
      NEW M3 ( 12027 2000 ) VIA34
      NEW M4 ( 14027 2000 ) VIA45 ;
END NETS
END DESIGN
