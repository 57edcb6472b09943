VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 17 ;
    - spare_tie_0 sg13g2_tielo + PLACED ( 10080 3780 ) FS ;
    - spare_inv_0 sg13g2_inv_2 + PLACED ( 11040 3780 ) FS ;
    - spare_nand_0 sg13g2_nand2_2 + PLACED ( 12480 3780 ) FS ;
    - spare_nor_0 sg13g2_nor2_2 + PLACED ( 14400 3780 ) FS ;
    - spare_mux_0 sg13g2_mux2_2 + PLACED ( 16320 3780 ) FS ;
    - spare_buf_0 sg13g2_buf_4 + PLACED ( 20640 3780 ) FS ;
    - spare_flop_0 sg13g2_dfrbpq_1 + PLACED ( 24480 3780 ) FS ;
    - spare_tie_1 sg13g2_tielo + PLACED ( 60000 11340 ) N ;
    - spare_inv_1 sg13g2_inv_2 + PLACED ( 60960 11340 ) N ;
    - spare_nand_1 sg13g2_nand2_2 + PLACED ( 62400 11340 ) N ;
    - spare_nor_1 sg13g2_nor2_2 + PLACED ( 64320 11340 ) N ;
    - spare_mux_1 sg13g2_mux2_2 + PLACED ( 66240 11340 ) N ;
    - spare_buf_1 sg13g2_buf_4 + PLACED ( 70560 11340 ) N ;
    - spare_flop_1 sg13g2_dfrbpq_1 + PLACED ( 74400 11340 ) N ;
    - u_regs.capture_enable$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 80000 11340 ) N ;
    - clkbuf_0 sg13g2_buf_8 + PLACED ( 50000 3780 ) FS ;
    - reset_buf sg13g2_buf_2 + PLACED ( 52000 3780 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - spare_tie_net_0 ( spare_tie_0 L_LO ) ( spare_inv_0 A ) ( spare_nand_0 A ) ( spare_nand_0 B ) ( spare_nor_0 A ) ( spare_nor_0 B ) ( spare_mux_0 A0 )
      ( spare_mux_0 A1 ) ( spare_mux_0 S ) ( spare_buf_0 A ) ( spare_flop_0 D ) ( spare_flop_0 CLK ) ( spare_flop_0 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 10200 4000 ) ( 24600 * ) ;
    - spare_inv_0_dangling ( spare_inv_0 Y ) + USE SIGNAL ;
    - spare_tie_net_1 ( spare_tie_1 L_LO ) ( spare_inv_1 A ) ( spare_nand_1 A ) ( spare_nand_1 B ) ( spare_nor_1 A ) ( spare_nor_1 B ) ( spare_mux_1 A0 )
      ( spare_buf_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 60100 11500 ) ( 70700 * ) ;
    - eco_capture_q ( u_regs.capture_enable$_DFF_PN0_ Q ) ( spare_mux_1 A1 ) + USE SIGNAL ;
    - scan_en_net ( spare_mux_1 S ) + USE SIGNAL ;
    - eco_mux_x ( spare_mux_1 X ) ( spare_flop_1 D ) + USE SIGNAL
      + ROUTED Metal1 ( 70000 11500 ) ( 74500 * ) NEW Metal2 ( 74500 11500 ) ( 74500 12000 ) ;
    - core_clk_leaf ( clkbuf_0 X ) ( spare_flop_1 CLK ) + USE CLOCK ;
    - core_rst_sync ( reset_buf X ) ( spare_flop_1 RESET_B ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( spare_flop_1 Q ) + USE SIGNAL ;
END NETS
END DESIGN
