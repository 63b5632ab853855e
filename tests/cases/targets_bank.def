VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - logic_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - logic_2 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - logic_3 AND2x2_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 1458 1350 ) FS ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - register_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1782 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
