# Stepping B0 layout check, A0 side of the bad input
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - clkbuf_leaf_1_clk BUFx12f_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gen_search\[0\].u_search.forward_status\[0\]_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _top980_ TIELOx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_level_one._100_ AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( gen_search\[0\].u_search.forward_status\[0\]_reg CLK ) + USE CLOCK ;
    - fw0_wait ( PIN fw0_wait ) ( _top980_ L ) + USE SIGNAL ;
    - _101_ ( u_level_one._100_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
