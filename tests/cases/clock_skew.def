VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 144 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - far_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 1380 1350 ) FS ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 1680 1350 ) FS ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 1980 1350 ) FS ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 2280 1350 ) FS ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 2580 1350 ) FS ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 2880 1350 ) FS ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 3180 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -16 -16 ) ( 16 16 ) + PLACED ( 1000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( near_0 CLK ) ( near_1 CLK ) ( delay_0 A ) + USE CLOCK ;
    - zero ( tie_low L ) ( near_0 D ) ( near_1 D ) ( far_0 D ) + USE SIGNAL ;
    - clock_stage_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - clock_stage_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - clock_stage_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - clock_stage_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - clock_stage_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - clock_stage_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - clock_stage_6 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
    - clock_stage_7 ( delay_7 Y ) ( far_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
