# negative case of the clock rule: one root buffer drives two registers 400 um away
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 402160 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_root BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - far_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 398520 1080 ) N ;
    - far_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 399600 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 1000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( far_1 CLK ) ( far_0 CLK ) + USE CLOCK ;
    - zero ( tie_low L ) ( far_1 D ) ( far_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
