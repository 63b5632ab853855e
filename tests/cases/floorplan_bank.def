VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_pchash.u_macro fakeregfile_64x64 + FIXED ( 30000 10000 ) N ;
    - entry_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_sync_x.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - entry_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - apb_copy_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 20000 40000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 21000 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 22000 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 23000 40000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 24000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 25000 40000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 26000 40000 ) N ;
    - ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 27000 40000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( entry_0 CLK ) ( u_sync_x.stage1$_DFF_P_ CLK ) ( entry_1 CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_copy_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( entry_0 SE ) ( u_sync_x.stage1$_DFF_P_ SE ) ( entry_1 SE ) ( apb_copy_0 SE ) + USE SIGNAL ;
    - zero ( tie_low L ) ( entry_0 D ) ( u_sync_x.stage1$_DFF_P_ D ) ( entry_1 D ) ( apb_copy_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( entry_0 SI ) + USE SIGNAL ;
    - chain0_link ( entry_0 QN ) ( u_sync_x.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_sync_x.stage1$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( entry_1 SI ) + USE SIGNAL ;
    - chain1_link ( entry_1 QN ) ( apb_copy_0 SI ) + USE SIGNAL ;
    - scan_out[1] ( apb_copy_0 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
