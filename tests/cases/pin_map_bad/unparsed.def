VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_map_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M9 ( -800 -1500 ) ( 800 1500 )
    + FIXED ( 2700 1620 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + POLYGON M5 ( 0 0 ) ( 24 0 ) ( 24 84 ) ( 0 84 )
    + FIXED ( 2700 3156 ) N ;
END PINS
END DESIGN
