gate,unit,clock,registers,duty,below_mw,root_share_mw
u_ingress.u_port_gate.u_cell,ingress,clk_core,96,0.1943,0.13245,0.00173
u_sts_gen.u_key_gate.u_cell,STS generator,clk_core,128,0.0780,0.07229,0.00269
u_detector.u_square_gate.u_cell,detector,clk_core,180,0.0471,0.06049,0.01733
gen_phase[6].u_slice.u_capture_gate.u_cell,slice 6,clk_core,65,0.0936,0.05578,0.00284
gen_phase[0].u_slice.u_capture_gate.u_cell,slice 0,clk_core,65,0.0943,0.05420,0.00443
gen_phase[7].u_slice.u_capture_gate.u_cell,slice 7,clk_core,65,0.0934,0.05375,0.00262
gen_phase[3].u_slice.u_capture_gate.u_cell,slice 3,clk_core,65,0.0941,0.05247,0.00462
gen_phase[5].u_slice.u_capture_gate.u_cell,slice 5,clk_core,65,0.0936,0.05196,0.00316
gen_phase[2].u_slice.u_capture_gate.u_cell,slice 2,clk_core,65,0.0943,0.05164,0.00466
gen_phase[1].u_slice.u_capture_gate.u_cell,slice 1,clk_core,65,0.0943,0.04984,0.00324
gen_phase[4].u_slice.u_capture_gate.u_cell,slice 4,clk_core,65,0.0934,0.04969,0.00271
gen_phase[5].u_slice.g_tap[0].u_gate.u_cell,slice 5,clk_core,24,0.1996,0.04908,0.00564
gen_phase[4].u_slice.g_tap[3].u_gate.u_cell,slice 4,clk_core,24,0.1976,0.04895,0.00566
gen_phase[7].u_slice.g_tap[4].u_gate.u_cell,slice 7,clk_core,24,0.1966,0.04794,0.00583
gen_phase[7].u_slice.g_tap[0].u_gate.u_cell,slice 7,clk_core,24,0.1998,0.04732,0.00599
gen_phase[5].u_slice.g_tap[2].u_gate.u_cell,slice 5,clk_core,24,0.1981,0.04554,0.00564
gen_phase[4].u_slice.g_tap[0].u_gate.u_cell,slice 4,clk_core,24,0.1998,0.04544,0.00485
gen_phase[7].u_slice.g_tap[1].u_gate.u_cell,slice 7,clk_core,24,0.1991,0.04528,0.00599
gen_phase[3].u_slice.g_tap[2].u_gate.u_cell,slice 3,clk_core,24,0.1983,0.04523,0.00732
gen_phase[2].u_slice.g_tap[4].u_gate.u_cell,slice 2,clk_core,24,0.1966,0.04514,0.00766
gen_phase[4].u_slice.g_tap[10].u_gate.u_cell,slice 4,clk_core,24,0.1922,0.04496,0.00773
gen_phase[5].u_slice.g_tap[8].u_gate.u_cell,slice 5,clk_core,24,0.1938,0.04496,0.00889
gen_phase[7].u_slice.g_tap[9].u_gate.u_cell,slice 7,clk_core,24,0.1928,0.04489,0.00599
gen_phase[5].u_slice.g_tap[3].u_gate.u_cell,slice 5,clk_core,24,0.1974,0.04458,0.00685
gen_phase[2].u_slice.g_tap[3].u_gate.u_cell,slice 2,clk_core,24,0.1974,0.04445,0.00766
gen_phase[3].u_slice.g_tap[7].u_gate.u_cell,slice 3,clk_core,24,0.1945,0.04419,0.00876
gen_phase[7].u_slice.g_tap[11].u_gate.u_cell,slice 7,clk_core,24,0.1915,0.04418,0.00599
gen_phase[3].u_slice.g_tap[0].u_gate.u_cell,slice 3,clk_core,24,0.1998,0.04406,0.01142
gen_phase[7].u_slice.g_tap[7].u_gate.u_cell,slice 7,clk_core,24,0.1945,0.04393,0.00583
gen_phase[4].u_slice.g_tap[1].u_gate.u_cell,slice 4,clk_core,24,0.1991,0.04385,0.00485
gen_phase[2].u_slice.g_tap[5].u_gate.u_cell,slice 2,clk_core,24,0.1958,0.04371,0.00953
gen_phase[7].u_slice.g_tap[5].u_gate.u_cell,slice 7,clk_core,24,0.1960,0.04371,0.00583
gen_phase[4].u_slice.g_tap[7].u_gate.u_cell,slice 4,clk_core,24,0.1945,0.04368,0.00806
gen_phase[4].u_slice.g_tap[4].u_gate.u_cell,slice 4,clk_core,24,0.1966,0.04368,0.00806
gen_phase[7].u_slice.g_tap[8].u_gate.u_cell,slice 7,clk_core,24,0.1936,0.04356,0.00599
gen_phase[2].u_slice.g_tap[0].u_gate.u_cell,slice 2,clk_core,24,0.1998,0.04346,0.00766
gen_phase[4].u_slice.g_tap[2].u_gate.u_cell,slice 4,clk_core,24,0.1983,0.04344,0.00485
gen_phase[3].u_slice.g_tap[10].u_gate.u_cell,slice 3,clk_core,24,0.1922,0.04325,0.00876
gen_phase[6].u_slice.g_tap[1].u_gate.u_cell,slice 6,clk_core,24,0.1989,0.04324,0.00636
gen_phase[0].u_slice.g_tap[1].u_gate.u_cell,slice 0,clk_core,24,0.1991,0.04320,0.00798
gen_phase[0].u_slice.g_tap[0].u_gate.u_cell,slice 0,clk_core,24,0.1996,0.04318,0.00798
gen_phase[6].u_slice.g_tap[8].u_gate.u_cell,slice 6,clk_core,24,0.1936,0.04315,0.00705
gen_phase[4].u_slice.g_tap[5].u_gate.u_cell,slice 4,clk_core,24,0.1958,0.04314,0.00806
gen_phase[5].u_slice.g_tap[4].u_gate.u_cell,slice 5,clk_core,24,0.1968,0.04311,0.00685
gen_phase[3].u_slice.g_tap[11].u_gate.u_cell,slice 3,clk_core,24,0.1915,0.04308,0.00795
gen_phase[5].u_slice.g_tap[10].u_gate.u_cell,slice 5,clk_core,24,0.1922,0.04302,0.00889
gen_phase[7].u_slice.g_tap[10].u_gate.u_cell,slice 7,clk_core,24,0.1920,0.04299,0.00583
gen_phase[7].u_slice.g_tap[3].u_gate.u_cell,slice 7,clk_core,24,0.1976,0.04298,0.00599
gen_phase[0].u_slice.g_tap[3].u_gate.u_cell,slice 0,clk_core,24,0.1974,0.04297,0.00803
gen_phase[4].u_slice.g_tap[9].u_gate.u_cell,slice 4,clk_core,24,0.1928,0.04290,0.00806
gen_phase[6].u_slice.g_tap[0].u_gate.u_cell,slice 6,clk_core,24,0.1998,0.04274,0.00636
gen_phase[6].u_slice.g_tap[11].u_gate.u_cell,slice 6,clk_core,24,0.1913,0.04271,0.00705
gen_phase[4].u_slice.g_tap[6].u_gate.u_cell,slice 4,clk_core,24,0.1951,0.04263,0.00806
gen_phase[2].u_slice.g_tap[1].u_gate.u_cell,slice 2,clk_core,24,0.1991,0.04261,0.00766
gen_phase[7].u_slice.g_tap[6].u_gate.u_cell,slice 7,clk_core,24,0.1953,0.04258,0.00583
gen_phase[2].u_slice.g_tap[2].u_gate.u_cell,slice 2,clk_core,24,0.1981,0.04256,0.00766
gen_phase[2].u_slice.g_tap[7].u_gate.u_cell,slice 2,clk_core,24,0.1945,0.04254,0.00923
gen_phase[5].u_slice.g_tap[6].u_gate.u_cell,slice 5,clk_core,24,0.1953,0.04230,0.00685
gen_phase[0].u_slice.g_tap[2].u_gate.u_cell,slice 0,clk_core,24,0.1981,0.04230,0.00803
gen_phase[3].u_slice.g_tap[1].u_gate.u_cell,slice 3,clk_core,24,0.1989,0.04230,0.01142
gen_phase[6].u_slice.g_tap[6].u_gate.u_cell,slice 6,clk_core,24,0.1953,0.04223,0.00705
gen_phase[6].u_slice.g_tap[4].u_gate.u_cell,slice 6,clk_core,24,0.1968,0.04215,0.00710
gen_phase[3].u_slice.g_tap[5].u_gate.u_cell,slice 3,clk_core,24,0.1960,0.04213,0.00795
gen_phase[5].u_slice.g_tap[1].u_gate.u_cell,slice 5,clk_core,24,0.1991,0.04209,0.00564
gen_phase[6].u_slice.g_tap[5].u_gate.u_cell,slice 6,clk_core,24,0.1960,0.04209,0.00636
gen_phase[2].u_slice.g_tap[9].u_gate.u_cell,slice 2,clk_core,24,0.1930,0.04198,0.00923
gen_phase[0].u_slice.g_tap[9].u_gate.u_cell,slice 0,clk_core,24,0.1928,0.04198,0.00798
gen_phase[5].u_slice.g_tap[9].u_gate.u_cell,slice 5,clk_core,24,0.1930,0.04195,0.00889
gen_phase[4].u_slice.g_tap[11].u_gate.u_cell,slice 4,clk_core,24,0.1913,0.04191,0.00773
gen_phase[6].u_slice.g_tap[2].u_gate.u_cell,slice 6,clk_core,24,0.1981,0.04173,0.00710
gen_phase[5].u_slice.g_tap[5].u_gate.u_cell,slice 5,clk_core,24,0.1960,0.04167,0.00889
gen_phase[4].u_slice.g_tap[8].u_gate.u_cell,slice 4,clk_core,24,0.1936,0.04167,0.00773
gen_phase[0].u_slice.g_tap[5].u_gate.u_cell,slice 0,clk_core,24,0.1960,0.04166,0.01003
gen_phase[3].u_slice.g_tap[6].u_gate.u_cell,slice 3,clk_core,24,0.1953,0.04163,0.00876
gen_phase[3].u_slice.g_tap[3].u_gate.u_cell,slice 3,clk_core,24,0.1976,0.04161,0.00732
gen_phase[3].u_slice.g_tap[9].u_gate.u_cell,slice 3,clk_core,24,0.1928,0.04145,0.00876
gen_phase[3].u_slice.g_tap[8].u_gate.u_cell,slice 3,clk_core,24,0.1938,0.04125,0.00795
gen_phase[6].u_slice.g_tap[10].u_gate.u_cell,slice 6,clk_core,24,0.1920,0.04123,0.00389
gen_phase[1].u_slice.g_tap[5].u_gate.u_cell,slice 1,clk_core,24,0.1958,0.04112,0.00854
gen_phase[0].u_slice.g_tap[7].u_gate.u_cell,slice 0,clk_core,24,0.1945,0.04076,0.00803
gen_phase[6].u_slice.g_tap[9].u_gate.u_cell,slice 6,clk_core,24,0.1930,0.04075,0.00705
gen_phase[0].u_slice.g_tap[10].u_gate.u_cell,slice 0,clk_core,24,0.1922,0.04072,0.00798
gen_phase[3].u_slice.g_tap[4].u_gate.u_cell,slice 3,clk_core,24,0.1966,0.04067,0.00795
gen_phase[5].u_slice.g_tap[11].u_gate.u_cell,slice 5,clk_core,24,0.1915,0.04065,0.00889
gen_phase[6].u_slice.g_tap[7].u_gate.u_cell,slice 6,clk_core,24,0.1943,0.04061,0.00710
gen_phase[1].u_slice.g_tap[4].u_gate.u_cell,slice 1,clk_core,24,0.1968,0.04056,0.00750
gen_phase[2].u_slice.g_tap[8].u_gate.u_cell,slice 2,clk_core,24,0.1938,0.04047,0.00953
gen_phase[0].u_slice.g_tap[8].u_gate.u_cell,slice 0,clk_core,24,0.1938,0.04046,0.00798
gen_phase[0].u_slice.g_tap[11].u_gate.u_cell,slice 0,clk_core,24,0.1915,0.04040,0.00803
gen_phase[5].u_slice.g_tap[7].u_gate.u_cell,slice 5,clk_core,24,0.1945,0.04040,0.00685
gen_phase[7].u_slice.g_tap[2].u_gate.u_cell,slice 7,clk_core,24,0.1981,0.04011,0.00488
gen_phase[0].u_slice.u_history_gate.u_cell,slice 0,clk_core,22,0.1989,0.04003,0.00721
gen_phase[0].u_slice.g_tap[4].u_gate.u_cell,slice 0,clk_core,24,0.1966,0.03992,0.01003
gen_phase[2].u_slice.g_tap[10].u_gate.u_cell,slice 2,clk_core,24,0.1922,0.03963,0.00766
gen_phase[2].u_slice.g_tap[11].u_gate.u_cell,slice 2,clk_core,24,0.1915,0.03957,0.00766
gen_phase[6].u_slice.g_tap[3].u_gate.u_cell,slice 6,clk_core,24,0.1976,0.03951,0.00710
gen_phase[0].u_slice.g_tap[6].u_gate.u_cell,slice 0,clk_core,24,0.1953,0.03942,0.00803
gen_phase[1].u_slice.g_tap[1].u_gate.u_cell,slice 1,clk_core,24,0.1991,0.03910,0.00723
gen_phase[1].u_slice.g_tap[11].u_gate.u_cell,slice 1,clk_core,24,0.1915,0.03906,0.00854
gen_phase[2].u_slice.g_tap[6].u_gate.u_cell,slice 2,clk_core,24,0.1953,0.03890,0.00953
gen_phase[1].u_slice.g_tap[2].u_gate.u_cell,slice 1,clk_core,24,0.1983,0.03863,0.00723
gen_phase[1].u_slice.g_tap[0].u_gate.u_cell,slice 1,clk_core,24,0.1998,0.03861,0.00612
gen_phase[1].u_slice.g_tap[6].u_gate.u_cell,slice 1,clk_core,24,0.1951,0.03842,0.00750
gen_phase[1].u_slice.g_tap[7].u_gate.u_cell,slice 1,clk_core,24,0.1943,0.03840,0.00750
gen_phase[1].u_slice.g_tap[8].u_gate.u_cell,slice 1,clk_core,24,0.1936,0.03818,0.00854
gen_phase[1].u_slice.g_tap[10].u_gate.u_cell,slice 1,clk_core,24,0.1922,0.03804,0.00854
gen_phase[1].u_slice.g_tap[9].u_gate.u_cell,slice 1,clk_core,24,0.1928,0.03760,0.00854
gen_phase[1].u_slice.g_tap[3].u_gate.u_cell,slice 1,clk_core,24,0.1974,0.03738,0.00612
gen_phase[2].u_slice.u_history_gate.u_cell,slice 2,clk_core,22,0.1989,0.03687,0.00376
gen_phase[5].u_slice.u_history_gate.u_cell,slice 5,clk_core,22,0.1989,0.03516,0.00685
gen_phase[1].u_slice.u_history_gate.u_cell,slice 1,clk_core,22,0.1991,0.03435,0.00854
gen_phase[4].u_slice.u_history_gate.u_cell,slice 4,clk_core,22,0.1991,0.03405,0.00806
gen_phase[7].u_slice.u_history_gate.u_cell,slice 7,clk_core,22,0.1991,0.03307,0.00599
gen_phase[3].u_slice.u_history_gate.u_cell,slice 3,clk_core,22,0.1991,0.03298,0.00795
gen_phase[6].u_slice.u_history_gate.u_cell,slice 6,clk_core,22,0.1989,0.03286,0.00267
gen_phase[4].u_slice.u_beat_gate.u_cell,slice 4,clk_core,15,0.1943,0.03269,0.00806
gen_phase[4].u_slice.u_write_gate.u_cell,slice 4,clk_core,45,0.0729,0.03006,0.00612
gen_phase[5].u_slice.u_write_gate.u_cell,slice 5,clk_core,45,0.0729,0.02916,0.00889
gen_phase[2].u_slice.u_write_gate.u_cell,slice 2,clk_core,45,0.0729,0.02898,0.00376
gen_phase[3].u_slice.u_write_gate.u_cell,slice 3,clk_core,45,0.0731,0.02764,0.00462
gen_phase[1].u_slice.u_beat_gate.u_cell,slice 1,clk_core,15,0.1943,0.02663,0.00750
u_ingress.u_count_gate.u_cell,ingress,clk_core,15,0.1989,0.02662,0.00259
gen_phase[6].u_slice.u_write_gate.u_cell,slice 6,clk_core,45,0.0729,0.02644,0.00977
gen_phase[7].u_slice.u_write_gate.u_cell,slice 7,clk_core,45,0.0729,0.02638,0.00488
gen_phase[0].u_slice.u_write_gate.u_cell,slice 0,clk_core,45,0.0731,0.02635,0.00443
u_sts_gen.u_pick_gate.u_cell,STS generator,clk_core,32,0.0970,0.02553,0.00423
gen_phase[1].u_slice.u_write_gate.u_cell,slice 1,clk_core,45,0.0729,0.02538,0.00723
u_detector.u_work_gate.u_cell,detector,clk_core,70,0.0397,0.02423,0.00944
gen_phase[3].u_slice.u_beat_gate.u_cell,slice 3,clk_core,15,0.1943,0.02389,0.00267
gen_phase[5].u_slice.u_beat_gate.u_cell,slice 5,clk_core,15,0.1943,0.02385,0.00566
gen_phase[2].u_slice.u_beat_gate.u_cell,slice 2,clk_core,15,0.1943,0.02384,0.00376
gen_phase[6].u_slice.u_beat_gate.u_cell,slice 6,clk_core,15,0.1943,0.02380,0.00259
u_readback.u_control_gate.u_cell,report and readback,clk_core,27,0.0833,0.02353,0.00262
u_detector.u_power_gate.u_cell,detector,clk_core,64,0.0471,0.02337,0.00326
gen_phase[7].u_slice.u_beat_gate.u_cell,slice 7,clk_core,15,0.1943,0.02333,0.00259
u_detector.u_capture_gate.u_cell,detector,clk_core,64,0.0471,0.02325,0.00326
gen_phase[0].u_slice.u_beat_gate.u_cell,slice 0,clk_core,15,0.1943,0.02312,0.00721
u_sts_gen.u_result_gate.u_cell,STS generator,clk_core,32,0.0949,0.02306,0.00423
gen_phase[3].u_slice.u_flush_gate.u_cell,slice 3,clk_core,32,0.0729,0.02284,0.00732
gen_phase[4].u_slice.u_flush_gate.u_cell,slice 4,clk_core,32,0.0731,0.02279,0.00271
gen_phase[2].u_slice.u_flush_gate.u_cell,slice 2,clk_core,32,0.0731,0.02169,0.00466
gen_phase[5].u_slice.u_flush_gate.u_cell,slice 5,clk_core,32,0.0731,0.02116,0.00316
gen_phase[0].u_slice.u_flush_gate.u_cell,slice 0,clk_core,32,0.0729,0.02078,0.01003
gen_phase[7].u_slice.u_flush_gate.u_cell,slice 7,clk_core,32,0.0729,0.02038,0.00488
gen_phase[6].u_slice.u_flush_gate.u_cell,slice 6,clk_core,32,0.0729,0.01996,0.00977
u_readback.u_skid_gate.u_cell,report and readback,clk_core,32,0.0731,0.01914,0.00504
gen_phase[1].u_slice.u_flush_gate.u_cell,slice 1,clk_core,32,0.0731,0.01910,0.00723
u_readback.u_output_gate.u_cell,report and readback,clk_core,32,0.0731,0.01836,0.00423
gen_phase[7].u_slice.u_restart_gate.u_cell,slice 7,clk_core,12,0.1423,0.01646,0.00583
gen_phase[1].u_slice.u_restart_gate.u_cell,slice 1,clk_core,12,0.1423,0.01641,0.00612
gen_phase[0].u_slice.u_restart_gate.u_cell,slice 0,clk_core,12,0.1423,0.01634,0.00721
u_report.u_product_gate.u_cell,report and readback,clk_core,94,0.0201,0.01621,0.00284
gen_phase[6].u_slice.u_restart_gate.u_cell,slice 6,clk_core,12,0.1423,0.01620,0.00267
gen_phase[4].u_slice.u_restart_gate.u_cell,slice 4,clk_core,12,0.1423,0.01618,0.00566
gen_phase[5].u_slice.u_restart_gate.u_cell,slice 5,clk_core,12,0.1423,0.01598,0.00889
gen_phase[3].u_slice.u_restart_gate.u_cell,slice 3,clk_core,12,0.1423,0.01590,0.00267
gen_phase[2].u_slice.u_restart_gate.u_cell,slice 2,clk_core,12,0.1423,0.01552,0.00376
u_sts_gen.u_index_gate.u_cell,STS generator,clk_core,7,0.1991,0.01317,0.00834
u_sts_gen.u_sequence_gate.u_cell,STS generator,clk_core,14,0.1013,0.01230,0.00387
u_detector.u_exit_gate.u_cell,detector,clk_core,22,0.0486,0.01168,0.00403
u_detector.u_read_gate.u_cell,detector,clk_core,23,0.0529,0.01108,0.00403
u_ring_if.u_gate_stage1.u_cell,ring interface,clk_ring,8,0.4929,0.00882,0.00137
u_ring_if.u_gate_stage3.u_cell,ring interface,clk_ring,8,0.4965,0.00824,0.00134
u_ring_if.u_gate_stage2.u_cell,ring interface,clk_ring,8,0.4937,0.00823,0.00090
u_ring_if.u_gate_stage0.u_cell,ring interface,clk_ring,8,0.4929,0.00799,0.00134
u_readback.u_pointer_gate.u_cell,report and readback,clk_core,9,0.0780,0.00793,0.00425
u_readback.u_tap_gate.u_cell,report and readback,clk_core,10,0.0738,0.00788,0.00425
u_ingress.u_ipatov_gate.u_cell,ingress,clk_core,35,0.0239,0.00757,0.00259
u_sts_gen.u_mix_gate.u_cell,STS generator,clk_core,9,0.0759,0.00713,0.00387
gen_phase[5].u_slice.u_command_gate.u_cell,slice 5,clk_core,8,0.0729,0.00671,0.01184
gen_phase[7].u_slice.u_command_gate.u_cell,slice 7,clk_core,8,0.0729,0.00667,0.00734
gen_phase[4].u_slice.u_command_gate.u_cell,slice 4,clk_core,8,0.0729,0.00663,0.01119
gen_phase[1].u_slice.u_command_gate.u_cell,slice 1,clk_core,8,0.0729,0.00662,0.00682
gen_phase[0].u_slice.u_command_gate.u_cell,slice 0,clk_core,8,0.0729,0.00655,0.00446
gen_phase[3].u_slice.u_command_gate.u_cell,slice 3,clk_core,8,0.0729,0.00655,0.00446
gen_phase[6].u_slice.u_command_gate.u_cell,slice 6,clk_core,8,0.0729,0.00654,0.00350
gen_phase[2].u_slice.u_command_gate.u_cell,slice 2,clk_core,8,0.0729,0.00651,0.00521
u_readback.g_entry[4].u_entry_gate.u_cell,report and readback,clk_core,32,0.0144,0.00583,0.00504
u_readback.g_entry[3].u_entry_gate.u_cell,report and readback,clk_core,32,0.0146,0.00581,0.00504
u_readback.g_entry[2].u_entry_gate.u_cell,report and readback,clk_core,32,0.0146,0.00579,0.00504
u_readback.g_entry[1].u_entry_gate.u_cell,report and readback,clk_core,32,0.0146,0.00578,0.00504
u_readback.g_entry[0].u_entry_gate.u_cell,report and readback,clk_core,32,0.0146,0.00578,0.00504
u_sts_gen.u_next_gate.u_cell,STS generator,clk_core,1,0.1945,0.00533,0.01111
gen_phase[3].u_slice.u_flag_gate.u_cell,slice 3,clk_core,4,0.0729,0.00525,0.00335
gen_phase[1].u_slice.u_flag_gate.u_cell,slice 1,clk_core,4,0.0729,0.00510,0.01345
u_core_ctrl.u_gate_status.u_cell,core control,clk_core,7,0.0446,0.00506,0.00381
gen_phase[7].u_slice.u_flag_gate.u_cell,slice 7,clk_core,4,0.0729,0.00505,0.00807
gen_phase[6].u_slice.u_flag_gate.u_cell,slice 6,clk_core,4,0.0729,0.00503,0.00369
gen_phase[4].u_slice.u_flag_gate.u_cell,slice 4,clk_core,4,0.0729,0.00494,0.01119
u_detector.u_pipe_gate.u_cell,detector,clk_core,6,0.0605,0.00493,0.00511
u_detector.u_noise_gate.u_cell,detector,clk_core,45,0.0083,0.00489,0.00326
gen_phase[5].u_slice.u_flag_gate.u_cell,slice 5,clk_core,4,0.0731,0.00486,0.00773
gen_phase[0].u_slice.u_flag_gate.u_cell,slice 0,clk_core,4,0.0729,0.00479,0.00446
gen_phase[2].u_slice.u_flag_gate.u_cell,slice 2,clk_core,4,0.0731,0.00476,0.00812
u_sts_gen.u_buffer_gate.u_cell,STS generator,clk_core,128,0.0019,0.00378,0.00269
u_readback.u_bank_gate.u_cell,report and readback,clk_core,3,0.0736,0.00361,0.00887
gen_phase[2].u_slice.u_request_gate.u_cell,slice 2,clk_core,8,0.0214,0.00351,0.00521
gen_phase[1].u_slice.u_request_gate.u_cell,slice 1,clk_core,8,0.0214,0.00350,0.01374
gen_phase[7].u_slice.u_request_gate.u_cell,slice 7,clk_core,8,0.0205,0.00350,0.00807
gen_phase[0].u_slice.u_request_gate.u_cell,slice 0,clk_core,8,0.0214,0.00349,0.01917
gen_phase[3].u_slice.u_request_gate.u_cell,slice 3,clk_core,8,0.0214,0.00348,0.00446
u_sts_gen.g_state_column[2].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00348,0.00759
u_sts_gen.g_state_column[0].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00347,0.00759
u_sts_gen.g_state_column[1].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00346,0.00759
gen_phase[5].u_slice.u_request_gate.u_cell,slice 5,clk_core,8,0.0207,0.00346,0.01184
gen_phase[4].u_slice.u_request_gate.u_cell,slice 4,clk_core,8,0.0205,0.00345,0.01119
u_sts_gen.g_state_column[3].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00345,0.00834
u_sts_gen.g_state_column[0].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00345,0.00759
gen_phase[6].u_slice.u_request_gate.u_cell,slice 6,clk_core,8,0.0207,0.00344,0.00350
u_sts_gen.g_state_column[1].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00344,0.00541
u_sts_gen.g_state_column[3].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00343,0.00759
u_sts_gen.g_state_column[3].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00342,0.00541
u_sts_gen.g_state_column[2].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00342,0.00541
u_sts_gen.g_state_column[1].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00342,0.00541
u_sts_gen.g_state_column[1].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00342,0.00759
u_sts_gen.g_state_column[3].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00342,0.00834
u_sts_gen.g_state_column[2].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00341,0.00759
u_sts_gen.g_state_column[0].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00337,0.00541
u_ring_if.u_gate_status.u_cell,ring interface,clk_ring,7,0.1693,0.00336,0.00134
u_sts_gen.g_state_column[2].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00334,0.00834
u_sts_gen.g_state_column[0].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0211,0.00332,0.00541
u_detector.u_peak_gate.u_cell,detector,clk_core,40,0.0040,0.00331,0.01126
u_sts_gen.u_held_gate.u_cell,STS generator,clk_core,224,0.0004,0.00281,0.00944
u_sts_gen.u_counter_gate.u_cell,STS generator,clk_core,35,0.0023,0.00275,0.00423
u_detector.u_group_gate.u_cell,detector,clk_core,2,0.0486,0.00270,0.00789
u_report.u_output_gate.u_cell,report and readback,clk_core,64,0.0011,0.00266,0.00326
u_report.u_stage_gate.u_cell,report and readback,clk_core,64,0.0009,0.00264,0.00173
u_detector.u_threshold_gate.u_cell,detector,clk_core,33,0.0017,0.00256,0.01126
u_report.u_check_gate.u_cell,report and readback,clk_core,52,0.0008,0.00240,0.00173
u_core_ctrl.u_gate_flags.u_cell,core control,clk_core,5,0.0055,0.00236,0.00381
u_core_ctrl.u_gate_settle_time.u_cell,core control,clk_core,4,0.0066,0.00232,0.00563
u_detector.u_path_gate.u_cell,detector,clk_core,9,0.0021,0.00227,0.00511
u_core_ctrl.u_gate_drain_wait.u_cell,core control,clk_core,3,0.0059,0.00227,0.00642
u_core_ctrl.u_gate_config.u_cell,core control,clk_core,59,0.0002,0.00226,0.00770
u_report.u_range_gate.u_cell,report and readback,clk_core,24,0.0006,0.00225,0.00389
u_report.u_pass_gate.u_cell,report and readback,clk_core,4,0.0011,0.00222,0.00259
u_core_ctrl.u_gate_readback.u_cell,core control,clk_core,2,0.0008,0.00216,0.01011
u_report.u_underrun_gate.u_cell,report and readback,clk_core,8,0.0004,0.00214,0.00563
u_detector.u_segment_gate.u_cell,detector,clk_core,2,0.0008,0.00214,0.00619
u_report.u_compare_gate.u_cell,report and readback,clk_core,2,0.0008,0.00214,0.00563
u_ring_if.g_register[39].u_gate.u_cell,ring interface,clk_ring,8,0.0035,0.00064,0.00134
u_ring_if.u_gate_code.u_cell,ring interface,clk_ring,2,0.0035,0.00060,0.00680
u_ring_if.g_register[15].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00154
u_ring_if.g_register[6].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[2].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[13].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[14].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[4].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[10].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[3].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00154
u_ring_if.g_register[7].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00154
u_ring_if.g_register[23].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00154
u_ring_if.g_register[12].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[8].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00173
u_ring_if.g_register[11].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00154
u_ring_if.g_register[38].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00134
u_ring_if.g_register[36].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00134
u_ring_if.g_register[42].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00134
u_ring_if.g_register[9].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[24].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[5].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[29].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[0].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[37].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[16].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[35].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[31].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[18].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[20].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[32].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00090
u_ring_if.g_register[41].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00090
u_ring_if.g_register[17].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[30].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[40].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00134
u_ring_if.g_register[26].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[28].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[25].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[19].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00142
u_ring_if.g_register[21].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[33].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[1].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00136
u_ring_if.g_register[34].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00059,0.00137
u_ring_if.g_register[27].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00058,0.00142
u_ring_if.g_register[22].u_gate.u_cell,ring interface,clk_ring,8,0.0007,0.00058,0.00142
