name,figure,value
korcula_rrx,bench_pulse_rate_mhz,62.42
korcula_rrx,bench_verdict_latency_cycles,329
korcula_rrx,cell_area_um2,804329
korcula_rrx,core_area_um2,2.78178e+06
korcula_rrx,die_area_um2,2.85951e+06
korcula_rrx,excepted_endpoints,1384
korcula_rrx,exceptions,10
korcula_rrx,hold_slack_ns,0.053255
korcula_rrx,max_delays_ns,7.011
korcula_rrx,period_ns,7.011
korcula_rrx,power_mw,18.1525
korcula_rrx,setup_slack_ns,0.200662
korcula_rrx,synth_cells,37101
korcula_rrx,timed_endpoints,28168
korcula_rrx,wire_length_um,3.62065e+06
