VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3700000 1500000 ) ;
COMPONENTS 4 ;
- u_electrode0 electrode + FIXED ( 0 0 ) N ;
- u_electrode1 electrode + FIXED ( 930000 0 ) N ;
- u_electrode2 electrode + FIXED ( 1870000 0 ) N ;
- u_electrode3 electrode + FIXED ( 2800000 0 ) N ;
END COMPONENTS
END DESIGN
