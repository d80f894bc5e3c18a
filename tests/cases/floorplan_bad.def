VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN korcula_rrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2469600 1247400 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5103 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1095310 N DO 5103 BY 1 STEP 480 0 ;
COMPONENTS 44 ;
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
    - bank_tie_far sg13g2_tielo + PLACED ( 500000 500000 ) N ;
    - spare_slice_0_tie_0 sg13g2_tielo + PLACED ( 100800 900900 ) N ;
    - spare_slice_0_tie_1 sg13g2_tiehi + PLACED ( 102720 900900 ) N ;
    - spare_slice_0_0 sg13g2_inv_2 + PLACED ( 104640 900900 ) N ;
    - spare_slice_0_1 sg13g2_inv_2 + PLACED ( 106560 900900 ) N ;
    - spare_slice_0_2 sg13g2_buf_2 + PLACED ( 108480 900900 ) N ;
    - spare_slice_0_3 sg13g2_nand2_2 + PLACED ( 110880 900900 ) N ;
    - spare_slice_0_4 sg13g2_nand2_2 + PLACED ( 113760 900900 ) N ;
    - spare_slice_0_5 sg13g2_nor2_2 + PLACED ( 116640 900900 ) N ;
    - spare_slice_0_6 sg13g2_nor2_2 + PLACED ( 119520 900900 ) N ;
    - spare_slice_0_7 sg13g2_xor2_1 + PLACED ( 122400 900900 ) N ;
    - spare_slice_0_8 sg13g2_mux2_1 + PLACED ( 126240 900900 ) N ;
    - spare_ring_tie_0 sg13g2_tielo + PLACED ( 1800000 200340 ) N ;
    - spare_ring_tie_1 sg13g2_tiehi + PLACED ( 1801920 200340 ) N ;
    - spare_ring_0 sg13g2_inv_2 + PLACED ( 1803840 200340 ) N ;
    - spare_ring_1 sg13g2_inv_2 + PLACED ( 1805760 200340 ) N ;
    - spare_ring_2 sg13g2_buf_2 + PLACED ( 1807680 200340 ) N ;
    - spare_ring_3 sg13g2_nand2_2 + PLACED ( 1810080 200340 ) N ;
    - spare_ring_4 sg13g2_nand2_2 + PLACED ( 1812960 200340 ) N ;
    - spare_ring_5 sg13g2_nor2_2 + PLACED ( 1815840 200340 ) N ;
    - spare_ring_6 sg13g2_nor2_2 + PLACED ( 1818720 200340 ) N ;
    - spare_ring_7 sg13g2_xor2_1 + PLACED ( 1821600 200340 ) N ;
    - spare_detector_tie_0 sg13g2_tielo + PLACED ( 300000 900900 ) N ;
    - spare_detector_tie_1 sg13g2_tiehi + PLACED ( 301920 900900 ) N ;
    - spare_detector_0 sg13g2_inv_2 + PLACED ( 303840 900900 ) N ;
    - spare_detector_1 sg13g2_inv_2 + PLACED ( 305760 900900 ) N ;
    - spare_detector_2 sg13g2_buf_2 + PLACED ( 307680 900900 ) N ;
    - spare_detector_3 sg13g2_nand2_2 + PLACED ( 310080 900900 ) N ;
    - spare_detector_4 sg13g2_nand2_2 + PLACED ( 312960 900900 ) N ;
    - spare_detector_5 sg13g2_nor2_2 + PLACED ( 315840 900900 ) N ;
    - spare_detector_6 sg13g2_nor2_2 + PLACED ( 318720 900900 ) N ;
    - spare_detector_7 sg13g2_xor2_1 + PLACED ( 321600 900900 ) N ;
    - spare_detector_8 sg13g2_mux2_1 + PLACED ( 325440 900900 ) N ;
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
NETS 13 ;
    - clk_core ( PIN clk_core ) ( gen_phase\[0\].u_slice.sum_q\[0\] CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_ring_if.u_sync.meta\[0\] CLK ) ( u_ingress.port_data\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( gen_phase\[0\].u_slice.sum_q\[0\] SCD ) + USE SIGNAL ;
    - chain_0 ( gen_phase\[0\].u_slice.sum_q\[0\] Q ) ( u_ring_if.u_sync.meta\[0\] SCD ) + USE SIGNAL ;
    - chain_1 ( u_ring_if.u_sync.meta\[0\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_slice_0_tie_0 ( spare_slice_0_tie_0 L_LO ) ( spare_slice_0_0 A ) ( spare_slice_0_1 A ) ( spare_slice_0_2 A ) ( spare_slice_0_5 A ) ( spare_slice_0_5 B ) ( spare_slice_0_6 A ) ( spare_slice_0_6 B ) ( spare_slice_0_8 S ) + USE SIGNAL ;
    - spare_slice_0_tie_1 ( spare_slice_0_tie_1 L_HI ) ( spare_slice_0_3 A ) ( spare_slice_0_3 B ) ( spare_slice_0_4 A ) ( spare_slice_0_4 B ) ( spare_slice_0_7 A ) ( spare_slice_0_7 B ) ( spare_slice_0_8 A0 ) ( spare_slice_0_8 A1 ) + USE SIGNAL ;
    - spare_ring_tie_0 ( spare_ring_tie_0 L_LO ) ( spare_ring_1 A ) ( spare_ring_2 A ) ( spare_ring_5 A ) ( spare_ring_5 B ) ( spare_ring_6 A ) ( spare_ring_6 B ) + USE SIGNAL ;
    - spare_ring_tie_1 ( spare_ring_tie_1 L_HI ) ( spare_ring_3 A ) ( spare_ring_3 B ) ( spare_ring_4 A ) ( spare_ring_4 B ) ( spare_ring_7 A ) ( spare_ring_7 B ) + USE SIGNAL ;
    - spare_detector_tie_0 ( spare_detector_tie_0 L_LO ) ( spare_detector_0 A ) ( spare_detector_1 A ) ( spare_detector_2 A ) ( spare_detector_5 A ) ( spare_detector_5 B ) ( spare_detector_6 A ) ( spare_detector_6 B ) ( spare_detector_8 S ) + USE SIGNAL ;
    - spare_detector_tie_1 ( spare_detector_tie_1 L_HI ) ( spare_detector_3 A ) ( spare_detector_3 B ) ( spare_detector_4 A ) ( spare_detector_4 B ) ( spare_detector_7 A ) ( spare_detector_7 B ) ( spare_detector_8 A0 ) ( spare_detector_8 A1 ) + USE SIGNAL ;
    - spare_ring_1_out ( spare_ring_1 Y ) ( u_ingress.port_data\[0\] D ) + USE SIGNAL ;
    - bank_tie_far ( bank_tie_far L_LO ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[0] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[1] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[2] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[3] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[4] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[5] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[6] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[7] ) ( gen_phase\[1\].u_slice.u_bank.u_sram A_BIST_DIN[8] ) + USE SIGNAL ;
END NETS
END DESIGN
