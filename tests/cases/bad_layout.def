# Deliberate bad case for scripts/check_layout.py: square outline, turned SRAM in the strip band, pins on the wrong edges and layers, no chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slider_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - u_sid_lookup.g_way\[0\].u_sram.u_macro fakeram_256x64 + FIRM ( 10000 20000 ) E ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - TAP_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 50000 250 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -250 ) ( 20 250 )
        + PLACED ( 50000 104070 ) N ;
END PINS

NETS 2 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( u_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
