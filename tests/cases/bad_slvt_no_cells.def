# Deliberate bad case for scripts/check_slvt.py: taps, fill and a macro, and no cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slider_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;

COMPONENTS 3 ;
    - u_sid_lookup.g_way\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 10000 20000 ) N ;
    - TAP_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 56000 50000 ) N ;
END COMPONENTS

END DESIGN
