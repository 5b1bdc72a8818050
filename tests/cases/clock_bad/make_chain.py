#!/usr/bin/env python3
import sys

BUFFERS = 60
PITCH = 540

components = [f"    - flop{index} DFFHQNx1_ASAP7_75t_R + PLACED ( {1080 + index * 1080} 1080 ) N ;" for index in range(4)]
components += [f"    - chain{index} BUFx2_ASAP7_75t_R + PLACED ( {1080 + index * PITCH} 1350 ) FS ;" for index in range(BUFFERS)]
nets = ["    - clk_core ( PIN clk_core ) ( flop0 CLK ) ( chain0 A ) ;"]
for index in range(1, BUFFERS):
    nets.append(f"    - clock{index} ( chain{index - 1} Y ) ( chain{index} A ) ;")
nets.append(f"    - clock_late ( chain{BUFFERS - 1} Y ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;")
nets.append("    - data_in ( PIN data_in ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ;")

text = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 500 ) + FIXED ( 1000 250 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 500 ) + FIXED ( 2000 250 ) N ;
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""
with open(sys.argv[1], "w") as handle:
    handle.write(text)
