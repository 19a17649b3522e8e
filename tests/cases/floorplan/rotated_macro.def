VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fba_site ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 700000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 1166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 1166 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_bank0 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 400000 100000 ) E ;
    - u_keep sg13g2_buf_1 + PLACED ( 450000 7560 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 10000 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -130 0 ) ( 130 520 ) + PLACED ( 30000 700000 ) S ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) + USE SIGNAL ;
END NETS
END DESIGN
