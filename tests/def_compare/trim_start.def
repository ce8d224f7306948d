VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_drv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - spare_0 INVx1_ASAP7_75t_R + PLACED ( 9216 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - net_tree ( u_drv Y ) ( u_a A ) ( u_b A ) ( u_far A ) + USE SIGNAL
      + ROUTED M2 ( 2135 1215 ) ( 9027 * )
      NEW M1 ( 2135 1215 ) VIA12
      NEW M1 ( 5027 1215 ) VIA12
      NEW M1 ( 9027 1215 ) VIA12
      NEW M2 ( 5027 1215 ) VIA23
      NEW M3 ( 5027 1215 ) ( * 2000 )
      NEW M3 ( 5027 2000 ) VIA34
      NEW M4 ( 5027 2000 ) VIA45
      NEW M5 ( 5027 2000 ) VIA56
      NEW M6 ( 5027 2000 ) ( 14027 * )
      NEW M6 ( 14027 2000 ) VIA56
      NEW M5 ( 14027 2000 ) ( * 1215 )
      NEW M5 ( 14027 1215 ) VIA45
      NEW M4 ( 14027 1215 ) VIA34
      NEW M3 ( 14027 1215 ) VIA23
      NEW M1 ( 14027 1215 ) VIA12 ;
END NETS
END DESIGN
