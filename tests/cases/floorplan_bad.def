VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN korcula_rrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2469600 1247400 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5103 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1095310 N DO 5103 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - gen_phase\[0\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 1099090 ) N ;
    - gen_phase\[1\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 883200 1099090 ) N ;
    - gen_phase\[2\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1756690 1099090 ) N ;
    - gen_phase\[3\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 747130 ) FS ;
    - gen_phase\[4\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 883200 747130 ) N ;
    - gen_phase\[5\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1756690 747130 ) N ;
    - gen_phase\[6\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 395170 ) N ;
    - gen_phase\[7\].u_slice.u_bank.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 720000 395170 ) N ;
    - gen_phase\[0\].u_slice.sum_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100000 1000000 ) N ;
    - u_ring_if.u_sync.meta\[0\] sg13g2_sdfrbpq_1 + PLACED ( 20000 100000 ) N ;
    - u_ingress.port_data\[0\] sg13g2_dfrbpq_1 + PLACED ( 900000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - beat_data[1] + NET beat_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 20000 0 ) N ;
    - beat_data[0] + NET beat_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 30000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 500000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2469600 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 60000 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( gen_phase\[0\].u_slice.sum_q\[0\] CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_ring_if.u_sync.meta\[0\] CLK ) ( u_ingress.port_data\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( gen_phase\[0\].u_slice.sum_q\[0\] SCD ) + USE SIGNAL ;
    - chain_0 ( gen_phase\[0\].u_slice.sum_q\[0\] Q ) ( u_ring_if.u_sync.meta\[0\] SCD ) + USE SIGNAL ;
    - chain_1 ( u_ring_if.u_sync.meta\[0\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
