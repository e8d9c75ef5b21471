# Bad case for scripts/spare_cells.py --used tests/cases/bad_used_spares.txt: the fix wired spare_c00_inv_0, which the list gives, and also spare_c00_nand2_0 A, which it does not.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slider_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 5000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 140 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - u_ingress.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_cfg_regs.mode\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 2430 ) FS ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 6048 2160 ) N ;
    - _000100_ BUFx2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 4104 2160 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 4266 2160 ) N ;
    - spare_c00_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4428 2160 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 4644 2160 ) N ;
    - spare_c00_sdff_0 SDFHx1_ASAP7_75t_L + PLACED ( 4104 2430 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 6000 250 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + PLACED ( 7000 250 ) N ;
END PINS

NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_ingress.state\[0\]$_DFF_P_ CLK ) ( u_cfg_regs.mode\[1\]$_DFF_P_ CLK )
      ( spare_c00_sdff_0 CLK ) + USE CLOCK ;
    - spare_c00_one ( spare_c00_tiehi H ) ( spare_c00_nand2_0 B ) + USE SIGNAL ;
    - spare_c00_zero ( spare_c00_tielo L ) ( spare_c00_sdff_0 D ) ( spare_c00_sdff_0 SI ) ( spare_c00_sdff_0 SE )
      + USE SIGNAL ;
    - fix_select ( u_cfg_regs.mode\[1\]$_DFF_P_ QN ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) + USE SIGNAL ;
    - fix_select_n ( spare_c00_inv_0 Y ) ( _000100_ A ) + USE SIGNAL ;
    - out ( _000100_ Y ) ( PIN out ) + USE SIGNAL ;
END NETS

END DESIGN
