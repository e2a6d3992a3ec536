VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_map_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 2700 3198 ) N ;
- l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 1620 1620 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 5358 1620 ) N ;
- wc_hdr_valid + NET wc_hdr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 5400 2160 ) W ;
END PINS
END DESIGN
