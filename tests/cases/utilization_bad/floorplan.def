VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 SDFHx4_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - flop_1 SDFHx4_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 6264 1080 ) FS ;
END COMPONENTS
END DESIGN
