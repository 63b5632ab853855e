VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 144 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - chain0_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain0_second SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - chain1_first SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - chain1_second SDFHx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - valid_buffer BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 5000 3240 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 5200 3240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 5400 3240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 5600 3240 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 5800 3240 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 6000 3240 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 6200 3240 ) N ;
    - vio_valid + NET vio_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 6400 3240 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) + USE SIGNAL ;
    - zero ( tie_low L ) ( chain0_first D ) ( chain0_second D ) ( chain1_first D ) ( chain1_second D ) ( chain1_second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) + USE SIGNAL ;
    - chain0_link ( chain0_first QN ) ( chain0_second SI ) ( valid_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( chain0_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SI ) + USE SIGNAL ;
    - chain1_link ( chain1_first QN ) ( chain1_second SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - vio_valid ( valid_buffer Y ) ( PIN vio_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
