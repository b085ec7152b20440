VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2268 1080 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2592 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2916 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 6264 1080 ) FS ;
END COMPONENTS
END DESIGN
