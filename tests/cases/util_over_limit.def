VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1620 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
- and_0 AND2x2_ASAP7_75t_L + PLACED ( 2538 540 ) N ;
- inv_0 INVx1_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
- buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 2268 810 ) FS ;
- nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2538 810 ) FS ;
- nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2754 810 ) FS ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
- fill_3 FILLER_ASAP7_75t_R + PLACED ( 3078 810 ) FS ;
- fill_4 FILLERxp5_ASAP7_75t_R + PLACED ( 3186 810 ) FS ;
- decap_0 DECAPx1_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
END DESIGN
