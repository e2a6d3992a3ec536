VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metrics_utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
- r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
- r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- b0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
- b1 BUFx2_ASAP7_75t_L + PLACED ( 1350 1350 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1620 1350 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
- fill0 FILLER_ASAP7_75t_L + PLACED ( 1836 1350 ) N ;
- fill1 FILLER_ASAP7_75t_L + PLACED ( 1944 1350 ) N ;
- fill2 FILLER_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
- fill3 FILLER_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- fill4 FILLER_ASAP7_75t_L + PLACED ( 2268 1350 ) N ;
- fill5 FILLER_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
- fill6 FILLER_ASAP7_75t_L + PLACED ( 2484 1350 ) N ;
- fill7 FILLER_ASAP7_75t_L + PLACED ( 2592 1350 ) N ;
- fill8 FILLER_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
- fill9 FILLER_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
- fill10 FILLER_ASAP7_75t_L + PLACED ( 2916 1350 ) N ;
- fill11 FILLER_ASAP7_75t_L + PLACED ( 3024 1350 ) N ;
- fill12 FILLER_ASAP7_75t_L + PLACED ( 3132 1350 ) N ;
END COMPONENTS
END DESIGN
