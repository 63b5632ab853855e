VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 64000 ) ;
ROW ROW_0 asap7sc7p5t 2000 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank0 ldq_bank + FIXED ( 10000 34000 ) FS ;
    - u_bank1 ldq_bank + FIXED ( 63000 34000 ) S ;
    - u_bank2 ldq_bank + FIXED ( 10000 2000 ) N ;
    - u_bank3 ldq_bank + FIXED ( 63000 2000 ) FN ;
    - u_pred ldq_pred + FIXED ( 113000 2000 ) N ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - logic_1 BUFx2_ASAP7_75t_R + PLACED ( 2162 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
