VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_clock_spread_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
- r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- b0 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
- r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- b1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
- r_in DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
- b2 BUFx2_ASAP7_75t_L + PLACED ( 2160 1620 ) FS ;
- b3 BUFx2_ASAP7_75t_L + PLACED ( 2430 1620 ) FS ;
- b4 BUFx2_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
- b5 BUFx2_ASAP7_75t_L + PLACED ( 1350 1890 ) N ;
- m0 fakeram7_256x256 + PLACED ( 40000 0 ) N ;
- m1 fakeram7_256x256 + PLACED ( 80000 0 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1080 ) E ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1620 ) E ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 2160 ) E ;
END PINS
NETS 10 ;
- clk ( PIN clk ) ( b0 A ) ;
- clk_root ( b0 Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( b1 A ) ( m0 clk ) ;
- clk_1 ( b1 Y ) ( b2 A ) ;
- clk_2 ( b2 Y ) ( b3 A ) ;
- clk_3 ( b3 Y ) ( b4 A ) ;
- clk_4 ( b4 Y ) ( b5 A ) ;
- clk_5 ( b5 Y ) ( r_in CLK ) ( m1 clk ) ;
- din ( PIN din ) ( r_in D ) ;
- sample ( r_in QN ) ( r0 D ) ;
- dout ( r0 QN ) ( PIN dout ) ;
END NETS
END DESIGN
