name,figure,value
korcula_rrx,bench_pulse_rate_mhz,62.42
korcula_rrx,bench_verdict_latency_cycles,343
korcula_rrx,cell_area_um2,800105
korcula_rrx,core_area_um2,2.78178e+06
korcula_rrx,die_area_um2,2.85951e+06
korcula_rrx,excepted_endpoints,22606
korcula_rrx,exceptions,11
korcula_rrx,hold_slack_ns,0.074794
korcula_rrx,max_delays_ns,47.011
korcula_rrx,period_ns,7.011
korcula_rrx,power_mw,16.9981
korcula_rrx,setup_slack_ns,1.06134
korcula_rrx,synth_cells,35897
korcula_rrx,timed_endpoints,35598
korcula_rrx,wire_length_um,3.23022e+06
korcula_rrx_166,bench_pulse_rate_mhz,72.83
korcula_rrx_166,bench_verdict_latency_cycles,343
korcula_rrx_166,cell_area_um2,800105
korcula_rrx_166,core_area_um2,2.78178e+06
korcula_rrx_166,die_area_um2,2.85951e+06
korcula_rrx_166,excepted_endpoints,22606
korcula_rrx_166,exceptions,11
korcula_rrx_166,hold_slack_ns,0.074794
korcula_rrx_166,max_delays_ns,46.009
korcula_rrx_166,period_ns,6.009
korcula_rrx_166,power_mw,18.9357
korcula_rrx_166,setup_slack_ns,0.059337
korcula_rrx_166,synth_cells,35897
korcula_rrx_166,timed_endpoints,35598
korcula_rrx_166,wire_length_um,3.23022e+06
korcula_rrx_166_eco,bench_pulse_rate_mhz,72.83
korcula_rrx_166_eco,bench_verdict_latency_cycles,343
korcula_rrx_166_eco,cell_area_um2,809513
korcula_rrx_166_eco,core_area_um2,2.78178e+06
korcula_rrx_166_eco,die_area_um2,2.85951e+06
korcula_rrx_166_eco,excepted_endpoints,22270
korcula_rrx_166_eco,exceptions,11
korcula_rrx_166_eco,hold_slack_ns,0.080832
korcula_rrx_166_eco,max_delays_ns,46.009
korcula_rrx_166_eco,period_ns,6.009
korcula_rrx_166_eco,power_mw,21.1663
korcula_rrx_166_eco,setup_slack_ns,0.095554
korcula_rrx_166_eco,synth_cells,38074
korcula_rrx_166_eco,timed_endpoints,35262
korcula_rrx_166_eco,wire_length_um,3.17847e+06
korcula_rrx_compact,bench_pulse_rate_mhz,62.42
korcula_rrx_compact,bench_verdict_latency_cycles,343
korcula_rrx_compact,cell_area_um2,795359
korcula_rrx_compact,core_area_um2,2.11423e+06
korcula_rrx_compact,die_area_um2,2.18205e+06
korcula_rrx_compact,excepted_endpoints,22450
korcula_rrx_compact,exceptions,11
korcula_rrx_compact,hold_slack_ns,0.0861
korcula_rrx_compact,max_delays_ns,47.011
korcula_rrx_compact,period_ns,7.011
korcula_rrx_compact,power_mw,17.2733
korcula_rrx_compact,setup_slack_ns,1.08167
korcula_rrx_compact,synth_cells,35766
korcula_rrx_compact,timed_endpoints,35294
korcula_rrx_compact,wire_length_um,3.04268e+06
korcula_rrx_compact_166,bench_pulse_rate_mhz,72.83
korcula_rrx_compact_166,bench_verdict_latency_cycles,343
korcula_rrx_compact_166,cell_area_um2,795359
korcula_rrx_compact_166,core_area_um2,2.11423e+06
korcula_rrx_compact_166,die_area_um2,2.18205e+06
korcula_rrx_compact_166,excepted_endpoints,22450
korcula_rrx_compact_166,exceptions,11
korcula_rrx_compact_166,hold_slack_ns,0.0861
korcula_rrx_compact_166,max_delays_ns,46.009
korcula_rrx_compact_166,period_ns,6.009
korcula_rrx_compact_166,power_mw,19.2273
korcula_rrx_compact_166,setup_slack_ns,0.440156
korcula_rrx_compact_166,synth_cells,35766
korcula_rrx_compact_166,timed_endpoints,35294
korcula_rrx_compact_166,wire_length_um,3.04268e+06
korcula_rrx_eco,bench_pulse_rate_mhz,62.42
korcula_rrx_eco,bench_verdict_latency_cycles,343
korcula_rrx_eco,cell_area_um2,809513
korcula_rrx_eco,core_area_um2,2.78178e+06
korcula_rrx_eco,die_area_um2,2.85951e+06
korcula_rrx_eco,excepted_endpoints,22270
korcula_rrx_eco,exceptions,11
korcula_rrx_eco,hold_slack_ns,0.080832
korcula_rrx_eco,max_delays_ns,47.011
korcula_rrx_eco,period_ns,7.011
korcula_rrx_eco,power_mw,18.9383
korcula_rrx_eco,setup_slack_ns,0.987681
korcula_rrx_eco,synth_cells,38074
korcula_rrx_eco,timed_endpoints,35262
korcula_rrx_eco,wire_length_um,3.17847e+06
