VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_ports_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- west_register DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
- east_register DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- north_register DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- apb_register DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- scan_register DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
- clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1080 ) E ;
- l2_in + NET l2_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1620 ) E ;
- wc_out + NET wc_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 5400 1620 ) W ;
- rb_in + NET rb_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 1620 3240 ) S ;
- apb_in + NET apb_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 1620 0 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 2160 0 ) N ;
- debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 5400 2160 ) W ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clock_root ( clock_buffer Y ) ( west_register CLK ) ( east_register CLK ) ( north_register CLK )
  ( apb_register CLK ) ( scan_register CLK ) ;
- l2_in ( PIN l2_in ) ( west_register D ) ;
- sample ( west_register QN ) ( east_register D ) ;
- wc_out ( east_register QN ) ( PIN wc_out ) ;
- rb_in ( PIN rb_in ) ( north_register D ) ;
- apb_in ( PIN apb_in ) ( apb_register D ) ;
- scan_in ( PIN scan_in ) ( scan_register D ) ;
- debug_out ( north_register QN ) ( PIN debug_out ) ;
END NETS
END DESIGN
