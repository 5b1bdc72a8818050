VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_adapter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 100000 ) ;
COMPONENTS 4 ;
    - u_module0 d2d_module + FIXED ( 8640 20000 ) N ;
    - u_module1 d2d_module + FIXED ( 118640 20000 ) N ;
    - u_module2 d2d_module + FIXED ( 238640 20000 ) N ;
    - u_module3 d2d_module + FIXED ( 348640 20000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
