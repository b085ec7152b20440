# Floorplan with misplaced macros and pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 284580 150000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 5194 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 140130 N DO 5194 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2964 STEP 48 LAYER M4 ;
COMPONENTS 12 ;
    - u_bank_0.u_entry_ram.u_macro fakeram7_64x256 + FIXED ( 59790 48960 ) N ;
    - u_bank_0.u_tag_ram.u_macro fakeram7_64x256 + FIXED ( 59790 2160 ) N ;
    - u_bank_1.u_entry_ram.u_macro fakeram7_64x256 + FIXED ( 109040 2160 ) N ;
    - u_bank_1.u_tag_ram.u_macro fakeram7_64x256 + FIXED ( 109040 48960 ) N ;
    - u_bank_2.u_entry_ram.u_macro fakeram7_64x256 + FIXED ( 158290 2160 ) FN ;
    - u_bank_2.u_tag_ram.u_macro fakeram7_64x256 + FIXED ( 158290 48960 ) N ;
    - u_bank_3.u_entry_ram.u_macro fakeram7_64x256 + PLACED ( 207540 2170 ) N ;
    - u_bank_3.u_tag_ram.u_macro fakeram7_64x256 + FIXED ( 207540 48970 ) N ;
    - u_park.u_park_low.u_macro fakeregfile_128x64 + FIXED ( 274168 2160 ) N ;
    - u_park.u_park_high.u_macro fakeregfile_128x64 + FIXED ( 274168 35760 ) N ;
    - u_seg_table.u_low.u_macro fakeram7_128x64 + FIXED ( 2052 2160 ) N ;
    - u_seg_table.u_high.u_macro fakeram7_128x64 + FIXED ( 2052 23760 ) FN ;
END COMPONENTS
PINS 8 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2200 150000 ) S ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 2600 150000 ) S ;
    - req_data[1] + NET req_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 150000 ) S ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 3400 150000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 20000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 250000 0 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 260000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 0 ) N ;
END PINS
END DESIGN
