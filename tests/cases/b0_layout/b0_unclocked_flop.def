# Stepping B0 layout check, bad input: the new flop hangs on a logic net and is on no chain, a new
# buffer drives a clock net, and a logic cell has moved
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN store_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - clkbuf_leaf_1_clk BUFx12f_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gen_search\[0\].u_search.forward_status\[0\]_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gen_search\[0\].u_search.forward_wait_reg SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - b0_eco_0 INVx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - b0_eco_1 BUFx4_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_level_one._100_ AND2x2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( gen_search\[0\].u_search.forward_status\[0\]_reg CLK ) ( b0_eco_1 A ) + USE CLOCK ;
    - b0_eco_net_1 ( b0_eco_1 Y ) + USE CLOCK ;
    - _101_ ( u_level_one._100_ Y ) ( gen_search\[0\].u_search.forward_wait_reg CLK ) + USE SIGNAL ;
    - gen_search\[0\].u_search.forward_wait_reg_qn ( gen_search\[0\].u_search.forward_wait_reg QN ) ( b0_eco_0 A ) + USE SIGNAL ;
    - fw0_wait ( PIN fw0_wait ) ( b0_eco_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
