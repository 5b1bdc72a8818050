VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202000 68200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3703 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 65880 FS DO 3703 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - sram_0 fakeram_256x64 + FIRM ( 30000 25120 ) N + HALO 4000 2000 4000 2000 ;
    - sram_1 fakeram_256x64 + FIRM ( 80000 25120 ) FS + HALO 4000 2000 4000 2000 ;
    - sram_2 fakeram_256x64 + FIRM ( 130000 25120 ) N ;
    - sram_3 fakeram_256x64 + FIRM ( 180000 25120 ) N + HALO 4000 2000 4000 2000 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - spare_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 33480 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 51080 33480 ) N ;
    - spare_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 51512 33480 ) N ;
    - spare_tie_0_0 TIELOx1_ASAP7_75t_R + PLACED ( 51944 33480 ) N ;
    - spare_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 120000 33480 ) N ;
    - spare_1_1 NAND2x1_ASAP7_75t_R + PLACED ( 121080 33480 ) N ;
    - spare_tie_1_0 TIELOx1_ASAP7_75t_R + PLACED ( 121512 33480 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 500 )
        + FIXED ( 101000 250 ) N ;
    - tx_lane[0] + NET tx_lane[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + FIXED ( 2000 67950 ) N ;
    - tx_lane[1] + NET tx_lane[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 500 )
        + FIXED ( 2200 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 500 )
        + FIXED ( 102000 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 500 )
        + FIXED ( 102144 250 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -100000 -144 ) ( 100000 144 )
        + FIXED ( 101000 40000 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ( spare_1_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) + USE SIGNAL ;
    - tx_lane[0] ( PIN tx_lane[0] ) ( flop_1 QN ) + USE SIGNAL ;
    - spare_tie_0_0 ( spare_tie_0_0 L ) ( spare_0_0 CLK ) ( spare_0_0 D ) ( spare_0_1 A ) ( spare_0_1 B )
      ( spare_0_2 A ) ( spare_0_2 B ) + USE SIGNAL ;
    - spare_tie_1_0 ( spare_tie_1_0 L ) ( spare_1_0 CLK ) ( spare_1_0 D ) ( spare_1_1 A ) ( spare_1_1 B ) ( flop_0 D ) + USE SIGNAL ;
    - spare_bad_out ( spare_0_1 Y ) ( flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
