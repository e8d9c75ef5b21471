# Deliberate bad case for scripts/check_slvt.py: a statement in COMPONENTS that is no component.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slider_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;

COMPONENTS 3 ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
    u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 52000 50000 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 54000 50000 ) N ;
END COMPONENTS

END DESIGN
