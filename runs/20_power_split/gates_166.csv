gate,unit,clock,registers,duty,below_mw,root_share_mw
u_ingress.u_port_gate.u_cell,ingress,clk_core,96,0.1835,0.14600,0.00202
u_sts_gen.u_key_gate.u_cell,STS generator,clk_core,128,0.0736,0.07981,0.00314
u_detector.u_square_gate.u_cell,detector,clk_core,180,0.0444,0.06678,0.02022
gen_phase[6].u_slice.u_capture_gate.u_cell,slice 6,clk_core,65,0.0883,0.06171,0.00331
gen_phase[0].u_slice.u_capture_gate.u_cell,slice 0,clk_core,65,0.0891,0.06001,0.00517
gen_phase[7].u_slice.u_capture_gate.u_cell,slice 7,clk_core,65,0.0882,0.05932,0.00305
gen_phase[3].u_slice.u_capture_gate.u_cell,slice 3,clk_core,65,0.0889,0.05795,0.00539
gen_phase[5].u_slice.u_capture_gate.u_cell,slice 5,clk_core,65,0.0883,0.05746,0.00368
gen_phase[2].u_slice.u_capture_gate.u_cell,slice 2,clk_core,65,0.0891,0.05716,0.00543
gen_phase[1].u_slice.u_capture_gate.u_cell,slice 1,clk_core,65,0.0891,0.05512,0.00378
gen_phase[4].u_slice.u_capture_gate.u_cell,slice 4,clk_core,65,0.0882,0.05483,0.00316
gen_phase[5].u_slice.g_tap[0].u_gate.u_cell,slice 5,clk_core,24,0.1891,0.05457,0.00658
gen_phase[4].u_slice.g_tap[3].u_gate.u_cell,slice 4,clk_core,24,0.1871,0.05444,0.00660
gen_phase[7].u_slice.g_tap[4].u_gate.u_cell,slice 7,clk_core,24,0.1862,0.05331,0.00680
gen_phase[7].u_slice.g_tap[0].u_gate.u_cell,slice 7,clk_core,24,0.1892,0.05263,0.00699
gen_phase[5].u_slice.g_tap[2].u_gate.u_cell,slice 5,clk_core,24,0.1876,0.05063,0.00658
gen_phase[4].u_slice.g_tap[0].u_gate.u_cell,slice 4,clk_core,24,0.1892,0.05055,0.00566
gen_phase[7].u_slice.g_tap[1].u_gate.u_cell,slice 7,clk_core,24,0.1885,0.05035,0.00699
gen_phase[3].u_slice.g_tap[2].u_gate.u_cell,slice 3,clk_core,24,0.1878,0.05032,0.00854
gen_phase[2].u_slice.g_tap[4].u_gate.u_cell,slice 2,clk_core,24,0.1862,0.05022,0.00894
gen_phase[4].u_slice.g_tap[10].u_gate.u_cell,slice 4,clk_core,24,0.1821,0.05003,0.00902
gen_phase[5].u_slice.g_tap[8].u_gate.u_cell,slice 5,clk_core,24,0.1835,0.05002,0.01037
gen_phase[7].u_slice.g_tap[9].u_gate.u_cell,slice 7,clk_core,24,0.1826,0.04994,0.00699
gen_phase[5].u_slice.g_tap[3].u_gate.u_cell,slice 5,clk_core,24,0.1869,0.04960,0.00800
gen_phase[2].u_slice.g_tap[3].u_gate.u_cell,slice 2,clk_core,24,0.1869,0.04940,0.00894
gen_phase[3].u_slice.g_tap[7].u_gate.u_cell,slice 3,clk_core,24,0.1842,0.04917,0.01022
gen_phase[7].u_slice.g_tap[11].u_gate.u_cell,slice 7,clk_core,24,0.1813,0.04915,0.00699
gen_phase[3].u_slice.g_tap[0].u_gate.u_cell,slice 3,clk_core,24,0.1892,0.04903,0.01333
gen_phase[7].u_slice.g_tap[7].u_gate.u_cell,slice 7,clk_core,24,0.1842,0.04888,0.00680
gen_phase[4].u_slice.g_tap[1].u_gate.u_cell,slice 4,clk_core,24,0.1885,0.04880,0.00566
gen_phase[2].u_slice.g_tap[5].u_gate.u_cell,slice 2,clk_core,24,0.1855,0.04864,0.01112
gen_phase[7].u_slice.g_tap[5].u_gate.u_cell,slice 7,clk_core,24,0.1856,0.04863,0.00680
gen_phase[4].u_slice.g_tap[7].u_gate.u_cell,slice 4,clk_core,24,0.1842,0.04861,0.00940
gen_phase[4].u_slice.g_tap[4].u_gate.u_cell,slice 4,clk_core,24,0.1862,0.04860,0.00940
gen_phase[7].u_slice.g_tap[8].u_gate.u_cell,slice 7,clk_core,24,0.1833,0.04847,0.00699
gen_phase[2].u_slice.g_tap[0].u_gate.u_cell,slice 2,clk_core,24,0.1892,0.04836,0.00894
gen_phase[4].u_slice.g_tap[2].u_gate.u_cell,slice 4,clk_core,24,0.1878,0.04835,0.00566
gen_phase[3].u_slice.g_tap[10].u_gate.u_cell,slice 3,clk_core,24,0.1821,0.04813,0.01022
gen_phase[6].u_slice.g_tap[1].u_gate.u_cell,slice 6,clk_core,24,0.1883,0.04812,0.00742
gen_phase[0].u_slice.g_tap[1].u_gate.u_cell,slice 0,clk_core,24,0.1885,0.04807,0.00930
gen_phase[0].u_slice.g_tap[0].u_gate.u_cell,slice 0,clk_core,24,0.1891,0.04805,0.00930
gen_phase[6].u_slice.g_tap[8].u_gate.u_cell,slice 6,clk_core,24,0.1833,0.04802,0.00823
gen_phase[4].u_slice.g_tap[5].u_gate.u_cell,slice 4,clk_core,24,0.1855,0.04801,0.00940
gen_phase[5].u_slice.g_tap[4].u_gate.u_cell,slice 5,clk_core,24,0.1864,0.04798,0.00800
gen_phase[3].u_slice.g_tap[11].u_gate.u_cell,slice 3,clk_core,24,0.1813,0.04794,0.00928
gen_phase[5].u_slice.g_tap[10].u_gate.u_cell,slice 5,clk_core,24,0.1821,0.04787,0.01037
gen_phase[7].u_slice.g_tap[3].u_gate.u_cell,slice 7,clk_core,24,0.1871,0.04784,0.00699
gen_phase[7].u_slice.g_tap[10].u_gate.u_cell,slice 7,clk_core,24,0.1819,0.04784,0.00680
gen_phase[0].u_slice.g_tap[3].u_gate.u_cell,slice 0,clk_core,24,0.1869,0.04783,0.00937
gen_phase[4].u_slice.g_tap[9].u_gate.u_cell,slice 4,clk_core,24,0.1826,0.04773,0.00940
gen_phase[6].u_slice.g_tap[0].u_gate.u_cell,slice 6,clk_core,24,0.1892,0.04756,0.00742
gen_phase[6].u_slice.g_tap[11].u_gate.u_cell,slice 6,clk_core,24,0.1812,0.04752,0.00823
gen_phase[4].u_slice.g_tap[6].u_gate.u_cell,slice 4,clk_core,24,0.1848,0.04745,0.00940
gen_phase[2].u_slice.g_tap[1].u_gate.u_cell,slice 2,clk_core,24,0.1885,0.04742,0.00894
gen_phase[7].u_slice.g_tap[6].u_gate.u_cell,slice 7,clk_core,24,0.1849,0.04739,0.00680
gen_phase[2].u_slice.g_tap[2].u_gate.u_cell,slice 2,clk_core,24,0.1876,0.04738,0.00894
gen_phase[2].u_slice.g_tap[7].u_gate.u_cell,slice 2,clk_core,24,0.1842,0.04735,0.01077
gen_phase[3].u_slice.g_tap[1].u_gate.u_cell,slice 3,clk_core,24,0.1883,0.04708,0.01333
gen_phase[0].u_slice.g_tap[2].u_gate.u_cell,slice 0,clk_core,24,0.1876,0.04708,0.00937
gen_phase[5].u_slice.g_tap[6].u_gate.u_cell,slice 5,clk_core,24,0.1849,0.04707,0.00800
gen_phase[6].u_slice.g_tap[6].u_gate.u_cell,slice 6,clk_core,24,0.1849,0.04700,0.00823
gen_phase[6].u_slice.g_tap[4].u_gate.u_cell,slice 6,clk_core,24,0.1864,0.04690,0.00828
gen_phase[3].u_slice.g_tap[5].u_gate.u_cell,slice 3,clk_core,24,0.1856,0.04689,0.00928
gen_phase[5].u_slice.g_tap[1].u_gate.u_cell,slice 5,clk_core,24,0.1885,0.04685,0.00658
gen_phase[6].u_slice.g_tap[5].u_gate.u_cell,slice 6,clk_core,24,0.1856,0.04684,0.00742
gen_phase[2].u_slice.g_tap[9].u_gate.u_cell,slice 2,clk_core,24,0.1828,0.04673,0.01077
gen_phase[0].u_slice.g_tap[9].u_gate.u_cell,slice 0,clk_core,24,0.1826,0.04672,0.00930
gen_phase[5].u_slice.g_tap[9].u_gate.u_cell,slice 5,clk_core,24,0.1828,0.04669,0.01037
gen_phase[4].u_slice.g_tap[11].u_gate.u_cell,slice 4,clk_core,24,0.1812,0.04664,0.00902
gen_phase[6].u_slice.g_tap[2].u_gate.u_cell,slice 6,clk_core,24,0.1876,0.04645,0.00828
gen_phase[5].u_slice.g_tap[5].u_gate.u_cell,slice 5,clk_core,24,0.1856,0.04639,0.01037
gen_phase[4].u_slice.g_tap[8].u_gate.u_cell,slice 4,clk_core,24,0.1833,0.04638,0.00902
gen_phase[3].u_slice.g_tap[6].u_gate.u_cell,slice 3,clk_core,24,0.1849,0.04634,0.01022
gen_phase[3].u_slice.g_tap[3].u_gate.u_cell,slice 3,clk_core,24,0.1871,0.04632,0.00854
gen_phase[0].u_slice.g_tap[5].u_gate.u_cell,slice 0,clk_core,24,0.1856,0.04629,0.01171
gen_phase[3].u_slice.g_tap[9].u_gate.u_cell,slice 3,clk_core,24,0.1826,0.04614,0.01022
gen_phase[3].u_slice.g_tap[8].u_gate.u_cell,slice 3,clk_core,24,0.1835,0.04593,0.00928
gen_phase[6].u_slice.g_tap[10].u_gate.u_cell,slice 6,clk_core,24,0.1819,0.04589,0.00453
gen_phase[1].u_slice.g_tap[5].u_gate.u_cell,slice 1,clk_core,24,0.1855,0.04577,0.00996
gen_phase[0].u_slice.g_tap[7].u_gate.u_cell,slice 0,clk_core,24,0.1842,0.04537,0.00937
gen_phase[6].u_slice.g_tap[9].u_gate.u_cell,slice 6,clk_core,24,0.1828,0.04537,0.00823
gen_phase[0].u_slice.g_tap[10].u_gate.u_cell,slice 0,clk_core,24,0.1821,0.04532,0.00930
gen_phase[5].u_slice.g_tap[11].u_gate.u_cell,slice 5,clk_core,24,0.1813,0.04526,0.01037
gen_phase[3].u_slice.g_tap[4].u_gate.u_cell,slice 3,clk_core,24,0.1862,0.04523,0.00928
gen_phase[6].u_slice.g_tap[7].u_gate.u_cell,slice 6,clk_core,24,0.1840,0.04521,0.00828
gen_phase[1].u_slice.g_tap[4].u_gate.u_cell,slice 1,clk_core,24,0.1864,0.04514,0.00875
gen_phase[2].u_slice.g_tap[8].u_gate.u_cell,slice 2,clk_core,24,0.1835,0.04505,0.01112
gen_phase[0].u_slice.g_tap[8].u_gate.u_cell,slice 0,clk_core,24,0.1835,0.04505,0.00930
gen_phase[0].u_slice.g_tap[11].u_gate.u_cell,slice 0,clk_core,24,0.1813,0.04498,0.00937
gen_phase[5].u_slice.g_tap[7].u_gate.u_cell,slice 5,clk_core,24,0.1842,0.04498,0.00800
gen_phase[7].u_slice.g_tap[2].u_gate.u_cell,slice 7,clk_core,24,0.1876,0.04467,0.00570
gen_phase[0].u_slice.u_history_gate.u_cell,slice 0,clk_core,22,0.1883,0.04447,0.00841
gen_phase[0].u_slice.g_tap[4].u_gate.u_cell,slice 0,clk_core,24,0.1862,0.04445,0.01171
gen_phase[2].u_slice.g_tap[10].u_gate.u_cell,slice 2,clk_core,24,0.1821,0.04413,0.00894
gen_phase[2].u_slice.g_tap[11].u_gate.u_cell,slice 2,clk_core,24,0.1813,0.04407,0.00894
gen_phase[6].u_slice.g_tap[3].u_gate.u_cell,slice 6,clk_core,24,0.1871,0.04400,0.00828
gen_phase[0].u_slice.g_tap[6].u_gate.u_cell,slice 0,clk_core,24,0.1849,0.04390,0.00937
gen_phase[1].u_slice.g_tap[1].u_gate.u_cell,slice 1,clk_core,24,0.1885,0.04355,0.00843
gen_phase[1].u_slice.g_tap[11].u_gate.u_cell,slice 1,clk_core,24,0.1813,0.04349,0.00996
gen_phase[2].u_slice.g_tap[6].u_gate.u_cell,slice 2,clk_core,24,0.1849,0.04333,0.01112
gen_phase[1].u_slice.g_tap[2].u_gate.u_cell,slice 1,clk_core,24,0.1878,0.04301,0.00843
gen_phase[1].u_slice.g_tap[0].u_gate.u_cell,slice 1,clk_core,24,0.1892,0.04300,0.00714
gen_phase[1].u_slice.g_tap[6].u_gate.u_cell,slice 1,clk_core,24,0.1848,0.04277,0.00875
gen_phase[1].u_slice.g_tap[7].u_gate.u_cell,slice 1,clk_core,24,0.1840,0.04276,0.00875
gen_phase[1].u_slice.g_tap[8].u_gate.u_cell,slice 1,clk_core,24,0.1833,0.04252,0.00996
gen_phase[1].u_slice.g_tap[10].u_gate.u_cell,slice 1,clk_core,24,0.1821,0.04237,0.00996
gen_phase[1].u_slice.g_tap[9].u_gate.u_cell,slice 1,clk_core,24,0.1826,0.04188,0.00996
gen_phase[1].u_slice.g_tap[3].u_gate.u_cell,slice 1,clk_core,24,0.1869,0.04163,0.00714
gen_phase[2].u_slice.u_history_gate.u_cell,slice 2,clk_core,22,0.1883,0.04098,0.00439
gen_phase[5].u_slice.u_history_gate.u_cell,slice 5,clk_core,22,0.1883,0.03908,0.00800
gen_phase[1].u_slice.u_history_gate.u_cell,slice 1,clk_core,22,0.1885,0.03820,0.00996
gen_phase[4].u_slice.u_history_gate.u_cell,slice 4,clk_core,22,0.1885,0.03785,0.00940
gen_phase[7].u_slice.u_history_gate.u_cell,slice 7,clk_core,22,0.1885,0.03678,0.00699
gen_phase[3].u_slice.u_history_gate.u_cell,slice 3,clk_core,22,0.1885,0.03667,0.00928
gen_phase[6].u_slice.u_history_gate.u_cell,slice 6,clk_core,22,0.1883,0.03655,0.00312
gen_phase[4].u_slice.u_beat_gate.u_cell,slice 4,clk_core,15,0.1835,0.03616,0.00940
gen_phase[4].u_slice.u_write_gate.u_cell,slice 4,clk_core,45,0.0688,0.03321,0.00714
gen_phase[5].u_slice.u_write_gate.u_cell,slice 5,clk_core,45,0.0688,0.03225,0.01037
gen_phase[2].u_slice.u_write_gate.u_cell,slice 2,clk_core,45,0.0688,0.03205,0.00439
gen_phase[3].u_slice.u_write_gate.u_cell,slice 3,clk_core,45,0.0690,0.03065,0.00539
u_ingress.u_count_gate.u_cell,ingress,clk_core,15,0.1883,0.02963,0.00302
gen_phase[1].u_slice.u_beat_gate.u_cell,slice 1,clk_core,15,0.1835,0.02944,0.00875
gen_phase[6].u_slice.u_write_gate.u_cell,slice 6,clk_core,45,0.0688,0.02922,0.01140
gen_phase[0].u_slice.u_write_gate.u_cell,slice 0,clk_core,45,0.0690,0.02917,0.00517
gen_phase[7].u_slice.u_write_gate.u_cell,slice 7,clk_core,45,0.0688,0.02916,0.00570
u_sts_gen.u_pick_gate.u_cell,STS generator,clk_core,32,0.0916,0.02829,0.00494
gen_phase[1].u_slice.u_write_gate.u_cell,slice 1,clk_core,45,0.0688,0.02807,0.00843
u_detector.u_work_gate.u_cell,detector,clk_core,70,0.0375,0.02684,0.01102
gen_phase[3].u_slice.u_beat_gate.u_cell,slice 3,clk_core,15,0.1835,0.02644,0.00312
gen_phase[5].u_slice.u_beat_gate.u_cell,slice 5,clk_core,15,0.1835,0.02636,0.00660
gen_phase[2].u_slice.u_beat_gate.u_cell,slice 2,clk_core,15,0.1835,0.02636,0.00439
gen_phase[6].u_slice.u_beat_gate.u_cell,slice 6,clk_core,15,0.1835,0.02631,0.00302
u_readback.u_control_gate.u_cell,report and readback,clk_core,27,0.0792,0.02625,0.00305
u_detector.u_power_gate.u_cell,detector,clk_core,64,0.0444,0.02588,0.00380
gen_phase[7].u_slice.u_beat_gate.u_cell,slice 7,clk_core,15,0.1835,0.02581,0.00302
u_detector.u_capture_gate.u_cell,detector,clk_core,64,0.0444,0.02577,0.00380
gen_phase[0].u_slice.u_beat_gate.u_cell,slice 0,clk_core,15,0.1835,0.02558,0.00841
u_sts_gen.u_result_gate.u_cell,STS generator,clk_core,32,0.0896,0.02555,0.00494
gen_phase[3].u_slice.u_flush_gate.u_cell,slice 3,clk_core,32,0.0688,0.02529,0.00854
gen_phase[4].u_slice.u_flush_gate.u_cell,slice 4,clk_core,32,0.0690,0.02527,0.00316
gen_phase[2].u_slice.u_flush_gate.u_cell,slice 2,clk_core,32,0.0690,0.02411,0.00543
gen_phase[5].u_slice.u_flush_gate.u_cell,slice 5,clk_core,32,0.0690,0.02344,0.00368
gen_phase[0].u_slice.u_flush_gate.u_cell,slice 0,clk_core,32,0.0688,0.02301,0.01171
gen_phase[7].u_slice.u_flush_gate.u_cell,slice 7,clk_core,32,0.0688,0.02258,0.00570
gen_phase[6].u_slice.u_flush_gate.u_cell,slice 6,clk_core,32,0.0688,0.02211,0.01140
gen_phase[1].u_slice.u_flush_gate.u_cell,slice 1,clk_core,32,0.0690,0.02124,0.00843
u_readback.u_skid_gate.u_cell,report and readback,clk_core,32,0.0690,0.02122,0.00588
u_readback.u_output_gate.u_cell,report and readback,clk_core,32,0.0690,0.02037,0.00494
gen_phase[7].u_slice.u_restart_gate.u_cell,slice 7,clk_core,12,0.1349,0.01834,0.00680
gen_phase[1].u_slice.u_restart_gate.u_cell,slice 1,clk_core,12,0.1349,0.01828,0.00714
gen_phase[0].u_slice.u_restart_gate.u_cell,slice 0,clk_core,12,0.1349,0.01820,0.00841
gen_phase[6].u_slice.u_restart_gate.u_cell,slice 6,clk_core,12,0.1349,0.01805,0.00312
gen_phase[4].u_slice.u_restart_gate.u_cell,slice 4,clk_core,12,0.1349,0.01803,0.00660
u_report.u_product_gate.u_cell,report and readback,clk_core,94,0.0190,0.01797,0.00331
gen_phase[5].u_slice.u_restart_gate.u_cell,slice 5,clk_core,12,0.1349,0.01781,0.01037
gen_phase[3].u_slice.u_restart_gate.u_cell,slice 3,clk_core,12,0.1349,0.01772,0.00312
gen_phase[2].u_slice.u_restart_gate.u_cell,slice 2,clk_core,12,0.1349,0.01729,0.00439
u_sts_gen.u_index_gate.u_cell,STS generator,clk_core,7,0.1885,0.01472,0.00972
u_sts_gen.u_sequence_gate.u_cell,STS generator,clk_core,14,0.0962,0.01370,0.00451
u_detector.u_exit_gate.u_cell,detector,clk_core,22,0.0459,0.01301,0.00470
u_detector.u_read_gate.u_cell,detector,clk_core,23,0.0505,0.01208,0.00470
u_ring_if.u_gate_stage1.u_cell,ring interface,clk_ring,8,0.5058,0.00903,0.00137
u_readback.u_pointer_gate.u_cell,report and readback,clk_core,9,0.0742,0.00892,0.00495
u_readback.u_tap_gate.u_cell,report and readback,clk_core,10,0.0697,0.00882,0.00495
u_ingress.u_ipatov_gate.u_cell,ingress,clk_core,35,0.0238,0.00881,0.00302
u_ring_if.u_gate_stage3.u_cell,ring interface,clk_ring,8,0.5097,0.00844,0.00134
u_ring_if.u_gate_stage2.u_cell,ring interface,clk_ring,8,0.5066,0.00843,0.00090
u_ring_if.u_gate_stage0.u_cell,ring interface,clk_ring,8,0.5058,0.00819,0.00134
u_sts_gen.u_mix_gate.u_cell,STS generator,clk_core,9,0.0717,0.00799,0.00451
gen_phase[5].u_slice.u_command_gate.u_cell,slice 5,clk_core,8,0.0688,0.00755,0.01381
gen_phase[7].u_slice.u_command_gate.u_cell,slice 7,clk_core,8,0.0688,0.00749,0.00856
gen_phase[4].u_slice.u_command_gate.u_cell,slice 4,clk_core,8,0.0688,0.00743,0.01305
gen_phase[1].u_slice.u_command_gate.u_cell,slice 1,clk_core,8,0.0688,0.00743,0.00795
gen_phase[0].u_slice.u_command_gate.u_cell,slice 0,clk_core,8,0.0688,0.00736,0.00521
gen_phase[3].u_slice.u_command_gate.u_cell,slice 3,clk_core,8,0.0688,0.00735,0.00521
gen_phase[6].u_slice.u_command_gate.u_cell,slice 6,clk_core,8,0.0688,0.00734,0.00408
gen_phase[2].u_slice.u_command_gate.u_cell,slice 2,clk_core,8,0.0688,0.00729,0.00608
u_readback.g_entry[4].u_entry_gate.u_cell,report and readback,clk_core,32,0.0136,0.00656,0.00588
u_readback.g_entry[3].u_entry_gate.u_cell,report and readback,clk_core,32,0.0138,0.00654,0.00588
u_readback.g_entry[2].u_entry_gate.u_cell,report and readback,clk_core,32,0.0138,0.00651,0.00588
u_readback.g_entry[1].u_entry_gate.u_cell,report and readback,clk_core,32,0.0138,0.00651,0.00588
u_readback.g_entry[0].u_entry_gate.u_cell,report and readback,clk_core,32,0.0138,0.00650,0.00588
u_sts_gen.u_next_gate.u_cell,STS generator,clk_core,1,0.1837,0.00602,0.01296
gen_phase[3].u_slice.u_flag_gate.u_cell,slice 3,clk_core,4,0.0688,0.00593,0.00390
gen_phase[1].u_slice.u_flag_gate.u_cell,slice 1,clk_core,4,0.0688,0.00575,0.01570
gen_phase[7].u_slice.u_flag_gate.u_cell,slice 7,clk_core,4,0.0688,0.00570,0.00941
gen_phase[6].u_slice.u_flag_gate.u_cell,slice 6,clk_core,4,0.0688,0.00568,0.00431
u_detector.u_pipe_gate.u_cell,detector,clk_core,6,0.0577,0.00560,0.00596
gen_phase[4].u_slice.u_flag_gate.u_cell,slice 4,clk_core,4,0.0688,0.00558,0.01305
u_detector.u_noise_gate.u_cell,detector,clk_core,45,0.0079,0.00552,0.00380
gen_phase[5].u_slice.u_flag_gate.u_cell,slice 5,clk_core,4,0.0690,0.00549,0.00901
u_core_ctrl.u_gate_status.u_cell,core control,clk_core,7,0.0383,0.00542,0.00444
gen_phase[0].u_slice.u_flag_gate.u_cell,slice 0,clk_core,4,0.0688,0.00541,0.00521
gen_phase[2].u_slice.u_flag_gate.u_cell,slice 2,clk_core,4,0.0690,0.00538,0.00947
u_sts_gen.u_buffer_gate.u_cell,STS generator,clk_core,128,0.0018,0.00430,0.00314
u_readback.u_bank_gate.u_cell,report and readback,clk_core,3,0.0695,0.00412,0.01035
gen_phase[2].u_slice.u_request_gate.u_cell,slice 2,clk_core,8,0.0202,0.00400,0.00608
gen_phase[1].u_slice.u_request_gate.u_cell,slice 1,clk_core,8,0.0202,0.00400,0.01604
gen_phase[7].u_slice.u_request_gate.u_cell,slice 7,clk_core,8,0.0194,0.00399,0.00941
gen_phase[0].u_slice.u_request_gate.u_cell,slice 0,clk_core,8,0.0202,0.00399,0.02237
gen_phase[3].u_slice.u_request_gate.u_cell,slice 3,clk_core,8,0.0202,0.00398,0.00521
u_sts_gen.g_state_column[2].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00397,0.00885
u_sts_gen.g_state_column[0].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00396,0.00885
u_sts_gen.g_state_column[1].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00395,0.00885
gen_phase[5].u_slice.u_request_gate.u_cell,slice 5,clk_core,8,0.0195,0.00395,0.01381
gen_phase[4].u_slice.u_request_gate.u_cell,slice 4,clk_core,8,0.0194,0.00394,0.01305
u_sts_gen.g_state_column[3].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00394,0.00972
u_sts_gen.g_state_column[0].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00394,0.00885
gen_phase[6].u_slice.u_request_gate.u_cell,slice 6,clk_core,8,0.0195,0.00392,0.00408
u_sts_gen.g_state_column[1].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00392,0.00631
u_sts_gen.g_state_column[3].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00392,0.00885
u_sts_gen.g_state_column[2].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00391,0.00631
u_sts_gen.g_state_column[3].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00391,0.00631
u_sts_gen.g_state_column[1].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00391,0.00631
u_sts_gen.g_state_column[3].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00390,0.00972
u_sts_gen.g_state_column[1].g_state_byte[0].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00390,0.00885
u_sts_gen.g_state_column[2].g_state_byte[1].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00389,0.00885
u_sts_gen.g_state_column[0].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00385,0.00631
u_sts_gen.g_state_column[2].g_state_byte[3].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00381,0.00972
u_sts_gen.g_state_column[0].g_state_byte[2].u_byte_gate.u_cell,STS generator,clk_core,8,0.0199,0.00380,0.00631
u_detector.u_peak_gate.u_cell,detector,clk_core,40,0.0038,0.00379,0.01314
u_ring_if.u_gate_status.u_cell,ring interface,clk_ring,7,0.1694,0.00336,0.00134
u_sts_gen.u_held_gate.u_cell,STS generator,clk_core,224,0.0004,0.00323,0.01102
u_sts_gen.u_counter_gate.u_cell,STS generator,clk_core,35,0.0022,0.00316,0.00494
u_detector.u_group_gate.u_cell,detector,clk_core,2,0.0459,0.00311,0.00920
u_report.u_output_gate.u_cell,report and readback,clk_core,64,0.0011,0.00307,0.00380
u_report.u_stage_gate.u_cell,report and readback,clk_core,64,0.0009,0.00305,0.00202
u_detector.u_threshold_gate.u_cell,detector,clk_core,33,0.0016,0.00296,0.01314
u_report.u_check_gate.u_cell,report and readback,clk_core,52,0.0007,0.00278,0.00202
u_core_ctrl.u_gate_flags.u_cell,core control,clk_core,5,0.0057,0.00277,0.00444
u_core_ctrl.u_gate_settle_time.u_cell,core control,clk_core,4,0.0068,0.00272,0.00657
u_core_ctrl.u_gate_drain_wait.u_cell,core control,clk_core,3,0.0061,0.00265,0.00749
u_detector.u_path_gate.u_cell,detector,clk_core,9,0.0020,0.00264,0.00596
u_core_ctrl.u_gate_config.u_cell,core control,clk_core,59,0.0002,0.00263,0.00898
u_report.u_range_gate.u_cell,report and readback,clk_core,24,0.0005,0.00262,0.00453
u_report.u_pass_gate.u_cell,report and readback,clk_core,4,0.0011,0.00259,0.00302
u_core_ctrl.u_gate_readback.u_cell,core control,clk_core,2,0.0007,0.00252,0.01180
u_report.u_underrun_gate.u_cell,report and readback,clk_core,8,0.0004,0.00250,0.00657
u_detector.u_segment_gate.u_cell,detector,clk_core,2,0.0007,0.00249,0.00722
u_report.u_compare_gate.u_cell,report and readback,clk_core,2,0.0007,0.00249,0.00657
u_ring_if.g_register[39].u_gate.u_cell,ring interface,clk_ring,8,0.0039,0.00065,0.00134
u_ring_if.u_gate_code.u_cell,ring interface,clk_ring,2,0.0039,0.00060,0.00680
u_ring_if.g_register[15].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00154
u_ring_if.g_register[6].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[2].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[14].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[13].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[4].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[10].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[3].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00154
u_ring_if.g_register[7].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00154
u_ring_if.g_register[23].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00154
u_ring_if.g_register[12].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[8].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00173
u_ring_if.g_register[11].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00154
u_ring_if.g_register[38].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00134
u_ring_if.g_register[42].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00134
u_ring_if.g_register[36].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00134
u_ring_if.g_register[9].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[24].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[5].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[29].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[0].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[37].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[16].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[35].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[31].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[18].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[20].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[32].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00090
u_ring_if.g_register[41].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00090
u_ring_if.g_register[17].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[30].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[26].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[40].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00134
u_ring_if.g_register[28].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[19].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[25].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[21].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[33].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[1].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00136
u_ring_if.g_register[34].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00137
u_ring_if.g_register[27].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
u_ring_if.g_register[22].u_gate.u_cell,ring interface,clk_ring,8,0.0008,0.00059,0.00142
