VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_adapter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 904500 171180 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 16710 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - regbus_1_req_0_0 BUFx8_ASAP7_75t_R + FIXED ( 101000 54135 ) N ;
    - regbus_1_req_0_1 BUFx8_ASAP7_75t_R + FIXED ( 186840 54135 ) N ;
    - regbus_1_req_1_0 BUFx4_ASAP7_75t_R + FIXED ( 102296 54135 ) N ;
    - regbus_1_req_1_1 BUFx8_ASAP7_75t_R + PLACED ( 286840 54135 ) N ;
    - regbus_1_req_1_2 BUFx8_ASAP7_75t_R + FIXED ( 386840 54135 ) N ;
    - regbus_1_rsp_0_0 BUFx8_ASAP7_75t_R + FIXED ( 343000 86000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 4 ;
    - regbus_1_req_0_0_net ( regbus_1_req_0_0 Y ) + USE SIGNAL ;
    - regbus_1_req_1_0_net ( regbus_1_req_1_0 Y ) ( regbus_1_req_1_1 A ) + USE SIGNAL ;
    - regbus_1_req_1_1_net ( regbus_1_req_1_1 Y ) ( regbus_1_req_1_2 A ) + USE SIGNAL ;
    - regbus_1_rsp_0_0_net ( regbus_1_rsp_0_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
