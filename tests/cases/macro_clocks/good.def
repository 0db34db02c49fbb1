VERSION 5.8 ;
DESIGN olr_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - clkbuf_leaf_1 sg13g2_buf_16 + PLACED ( 1000 1000 ) N ;
    - clkbuf_leaf_2 sg13g2_buf_8 + PLACED ( 5000 1000 ) N ;
    - u_bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 50000 10000 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_leaf_1 ( clkbuf_leaf_1 X ) ( u_bank0.u_macro A_CLK ) ( u_bank0.u_macro A_BIST_CLK ) + USE CLOCK ;
    - clknet_leaf_2 ( clkbuf_leaf_2 X ) ( u_bank1.u_macro A_CLK ) ( u_bank1.u_macro A_BIST_CLK ) + USE CLOCK ;
END NETS
END DESIGN
