VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
- u1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) FS ;
- u2 INVx2_ASAP7_75t_L + PLACED ( 1404 1080 ) FS ;
- u3 INVx2_ASAP7_75t_L + PLACED ( 1620 1080 ) FS ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1836 1080 ) FS ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 1944 1080 ) FS ;
- tap2 TAPCELL_ASAP7_75t_L + PLACED ( 2052 1080 ) FS ;
- tap3 TAPCELL_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- tap4 TAPCELL_ASAP7_75t_L + PLACED ( 2268 1080 ) FS ;
- tap5 TAPCELL_ASAP7_75t_L + PLACED ( 2376 1080 ) FS ;
- tap6 TAPCELL_ASAP7_75t_L + PLACED ( 2484 1080 ) FS ;
- tap7 TAPCELL_ASAP7_75t_L + PLACED ( 2592 1080 ) FS ;
- fill0 FILLER_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- fill1 FILLER_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
- fill2 FILLER_ASAP7_75t_L + PLACED ( 1296 1350 ) N ;
- fill3 FILLER_ASAP7_75t_L + PLACED ( 1404 1350 ) N ;
- fill4 FILLER_ASAP7_75t_L + PLACED ( 1512 1350 ) N ;
- fill5 FILLER_ASAP7_75t_L + PLACED ( 1620 1350 ) N ;
- fill6 FILLER_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
- fill7 FILLER_ASAP7_75t_L + PLACED ( 1836 1350 ) N ;
- fill8 FILLER_ASAP7_75t_L + PLACED ( 1944 1350 ) N ;
- fill9 FILLER_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
- decap0 DECAPx2_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- decap1 DECAPx2_ASAP7_75t_L + PLACED ( 2484 1350 ) N ;
- decap2 DECAPx2_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
END COMPONENTS
END DESIGN
