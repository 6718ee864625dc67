VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 17 ;
- inv_0 INVx1_ASAP7_75t_R ;
- inv_1 INVx1_ASAP7_75t_R ;
- flop_0 SDFHx1_ASAP7_75t_R ;
- and_0 AND2x2_ASAP7_75t_L ;
- and_1 AND2x2_ASAP7_75t_L ;
- tie_0 TIEHIx1_ASAP7_75t_L ;
- buf_0 BUFx2_ASAP7_75t_SL ;
- buf_1 BUFx4_ASAP7_75t_SL ;
- inv_2 INVx2_ASAP7_75t_SL ;
- flop_1 SDFHx1_ASAP7_75t_SL ;
- tap_0 TAPCELL_ASAP7_75t_SL ;
- tap_1 TAPCELL_ASAP7_75t_SL ;
- fill_0 FILLER_ASAP7_75t_SL ;
- fill_1 FILLERxp5_ASAP7_75t_SL ;
- decap_0 DECAPx1_ASAP7_75t_SL ;
- decap_1 DECAPx2_ASAP7_75t_SL ;
- sram_0 fakeram_256x128 ;
END COMPONENTS
END DESIGN
