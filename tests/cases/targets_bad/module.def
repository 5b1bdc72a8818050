VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_state_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_fast_inv INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
