# Deliberate bad case for scripts/check_slvt.py: 3 SLVT of 10 cells, 30%. Counted with the taps, fill and decap it would be 15%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slider_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;

COMPONENTS 21 ;
    - u_sid_lookup.g_way\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 10000 20000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 50000 51080 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 52000 50000 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_R + PLACED ( 52000 51080 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 53000 50000 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 53000 51080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + SOURCE TIMING
      + PLACED ( 54000 50000 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 54000 51080 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 55000 50000 ) N ;
    - tie_hi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 55000 51080 ) FS ;
    - TAP_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - TAP_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 41634 2160 ) N ;
    - TAP_1_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 3240 ) FS ;
    - TAP_1_1 TAPCELL_ASAP7_75t_L + FIXED ( 41634 3240 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 56000 50000 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 56000 51080 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 56054 50000 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 57000 50000 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 57000 51080 ) FS ;
    - DECAP_2 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 58000 50000 ) N ;
END COMPONENTS

END DESIGN
