# Inverter chain after an ECO that adds, resizes and re-connects one instance each
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;

COMPONENTS 23 ;
    - stage_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - stage_1 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - stage_2 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - stage_3 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - stage_4 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - stage_5 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - stage_6 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - stage_7 INVx3_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - stage_8 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - stage_9 INVx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - stage_10 INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - stage_11 INVx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - stage_12 INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - stage_13 INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - stage_14 INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - stage_15 INVx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - stage_16 INVx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - stage_17 INVx1_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
    - stage_18 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - stage_19 INVx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - eco_buffer BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS

NETS 22 ;
    - in ( PIN in ) ( stage_0 A ) + USE SIGNAL ;
    - link_0 ( stage_0 Y ) ( stage_1 A ) + USE SIGNAL ;
    - link_1 ( stage_1 Y ) ( stage_2 A ) + USE SIGNAL ;
    - link_2 ( stage_2 Y ) ( stage_3 A ) + USE SIGNAL ;
    - link_3 ( stage_3 Y ) ( stage_4 A ) + USE SIGNAL ;
    - link_4 ( stage_4 Y ) ( stage_5 A ) + USE SIGNAL ;
    - link_5 ( stage_5 Y ) ( stage_6 A ) + USE SIGNAL ;
    - link_6 ( stage_6 Y ) ( stage_7 A ) + USE SIGNAL ;
    - link_7 ( stage_7 Y ) ( stage_8 A ) + USE SIGNAL ;
    - link_8 ( stage_8 Y ) ( stage_9 A ) + USE SIGNAL ;
    - link_9 ( stage_9 Y ) ( stage_10 A ) + USE SIGNAL ;
    - link_10 ( stage_10 Y ) ( stage_11 A ) + USE SIGNAL ;
    - link_11 ( stage_11 Y ) ( stage_12 A ) + USE SIGNAL ;
    - link_12 ( stage_12 Y ) ( eco_buffer A ) + USE SIGNAL ;
    - eco_link ( eco_buffer Y ) ( stage_13 A ) + USE SIGNAL ;
    - link_13 ( stage_13 Y ) ( stage_14 A ) + USE SIGNAL ;
    - link_14 ( stage_14 Y ) ( stage_15 A ) + USE SIGNAL ;
    - link_15 ( stage_15 Y ) ( stage_16 A ) + USE SIGNAL ;
    - link_16 ( stage_16 Y ) ( stage_17 A ) + USE SIGNAL ;
    - link_17 ( stage_17 Y ) ( stage_18 A ) + USE SIGNAL ;
    - link_18 ( stage_18 Y ) ( stage_19 A ) + USE SIGNAL ;
    - out ( stage_19 Y ) ( PIN out ) + USE SIGNAL ;
END NETS

END DESIGN
