VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN korcula_rrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000160 1012680 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 850500 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - gen_phase\[0\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 10080 926470 ) N ;
    - gen_phase\[1\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 1287250 926470 ) N ;
    - gen_phase\[2\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 10080 692110 ) N ;
    - gen_phase\[3\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 1267250 692110 ) N ;
    - gen_phase\[4\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 10080 457750 ) N ;
    - gen_phase\[5\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 1287250 437750 ) N ;
    - gen_phase\[6\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 10080 223390 ) N ;
    - gen_phase\[7\].u_slice.u_bank.u_sram RM_IHPSG13_2P_64x32_c2 + FIXED ( 1287250 223390 ) N ;
    - gen_phase\[0\].u_slice.sum_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100320 850500 ) N ;
    - spare_slice_0_tie_0 sg13g2_tielo + PLACED ( 720000 850500 ) N ;
    - spare_slice_0_tie_1 sg13g2_tiehi + PLACED ( 721920 850500 ) N ;
    - spare_slice_0_0 sg13g2_inv_2 + PLACED ( 723840 850500 ) N ;
    - spare_slice_0_1 sg13g2_inv_2 + PLACED ( 725760 850500 ) N ;
    - spare_slice_0_2 sg13g2_buf_2 + PLACED ( 727680 850500 ) N ;
    - spare_slice_0_3 sg13g2_nand2_2 + PLACED ( 730080 850500 ) N ;
    - spare_slice_0_4 sg13g2_nand2_2 + PLACED ( 732960 850500 ) N ;
    - spare_slice_0_5 sg13g2_nor2_2 + PLACED ( 735840 850500 ) N ;
    - spare_slice_0_6 sg13g2_nor2_2 + PLACED ( 738720 850500 ) N ;
    - spare_slice_0_7 sg13g2_xor2_1 + PLACED ( 741600 850500 ) N ;
    - spare_slice_0_8 sg13g2_mux2_1 + PLACED ( 745440 850500 ) N ;
    - spare_detector_tie_0 sg13g2_tielo + PLACED ( 780000 850500 ) N ;
    - spare_detector_tie_1 sg13g2_tiehi + PLACED ( 781920 850500 ) N ;
    - spare_detector_0 sg13g2_inv_2 + PLACED ( 783840 850500 ) N ;
    - spare_detector_1 sg13g2_inv_2 + PLACED ( 785760 850500 ) N ;
    - spare_detector_2 sg13g2_buf_2 + PLACED ( 787680 850500 ) N ;
    - spare_detector_3 sg13g2_nand2_2 + PLACED ( 790080 850500 ) N ;
    - spare_detector_4 sg13g2_nand2_2 + PLACED ( 792960 850500 ) N ;
    - spare_detector_5 sg13g2_nor2_2 + PLACED ( 795840 850500 ) N ;
    - spare_detector_6 sg13g2_nor2_2 + PLACED ( 798720 850500 ) N ;
    - spare_detector_7 sg13g2_xor2_1 + PLACED ( 801600 850500 ) N ;
    - spare_detector_8 sg13g2_mux2_1 + PLACED ( 805440 850500 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 60000 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( gen_phase\[0\].u_slice.sum_q\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( gen_phase\[0\].u_slice.sum_q\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( gen_phase\[0\].u_slice.sum_q\[0\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_slice_0_low_0 ( spare_slice_0_tie_0 L_LO ) ( spare_slice_0_0 A ) ( spare_slice_0_1 A ) ( spare_slice_0_2 A ) ( spare_slice_0_5 A ) ( spare_slice_0_5 B ) ( spare_slice_0_6 A ) ( spare_slice_0_6 B ) ( spare_slice_0_8 S ) + USE SIGNAL ;
    - spare_slice_0_high_0 ( spare_slice_0_tie_1 L_HI ) ( spare_slice_0_3 A ) ( spare_slice_0_3 B ) ( spare_slice_0_4 A ) ( spare_slice_0_4 B ) ( spare_slice_0_7 A ) ( spare_slice_0_7 B ) ( spare_slice_0_8 A0 ) ( spare_slice_0_8 A1 ) + USE SIGNAL ;
    - spare_detector_low_0 ( spare_detector_tie_0 L_LO ) ( spare_detector_0 A ) ( spare_detector_1 A ) ( spare_detector_2 A ) ( spare_detector_5 A ) ( spare_detector_5 B ) ( spare_detector_6 A ) ( spare_detector_6 B ) ( spare_detector_8 S ) + USE SIGNAL ;
    - spare_detector_high_0 ( spare_detector_tie_1 L_HI ) ( spare_detector_3 A ) ( spare_detector_3 B ) ( spare_detector_4 A ) ( spare_detector_4 B ) ( spare_detector_7 A ) ( spare_detector_7 B ) ( spare_detector_8 A0 ) ( spare_detector_8 A1 ) + USE SIGNAL ;
END NETS
END DESIGN
