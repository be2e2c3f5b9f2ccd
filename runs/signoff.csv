name,figure,value
rtmr,bench_bypass_latency_cycles,225
rtmr,bench_bytes_per_cycle,8
rtmr,bench_fec_latency_cycles,225
rtmr,bench_sustained_from_ns,11248.8
rtmr,bench_sustained_to_ns,32291.4
rtmr,cell_area_um2,870486
rtmr,core_area_um2,3.07766e+06
rtmr,die_area_um2,3.29981e+06
rtmr,excepted_endpoints,2050
rtmr,exceptions,21
rtmr,hold_slack_ns,0.060453
rtmr,latency_mode_difference,0
rtmr,max_delays_ns,127.273
rtmr,period_ns,7.2727
rtmr,power_mw,110.61
rtmr,setup_slack_ns,0.890978
rtmr,synth_cells,40351
rtmr,timed_endpoints,68680
rtmr,wire_length_um,3.53053e+06
rtmr_eco1,bench_bypass_latency_cycles,225
rtmr_eco1,bench_bytes_per_cycle,8
rtmr_eco1,bench_fec_latency_cycles,225
rtmr_eco1,cell_area_um2,916544
rtmr_eco1,core_area_um2,3.19743e+06
rtmr_eco1,die_area_um2,3.42379e+06
rtmr_eco1,excepted_endpoints,1066
rtmr_eco1,exceptions,21
rtmr_eco1,hold_slack_ns,0.060641
rtmr_eco1,latency_mode_difference,0
rtmr_eco1,max_delays_ns,127.273
rtmr_eco1,period_ns,7.2727
rtmr_eco1,power_mw,62.7817
rtmr_eco1,setup_slack_ns,0.506491
rtmr_eco1,synth_cells,43780
rtmr_eco1,timed_endpoints,70973
rtmr_eco1,wire_length_um,3.56511e+06
rtmr_eco2,bench_bypass_latency_cycles,225
rtmr_eco2,bench_bytes_per_cycle,8
rtmr_eco2,bench_fec_latency_cycles,225
rtmr_eco2,cell_area_um2,921071
rtmr_eco2,core_area_um2,3.19743e+06
rtmr_eco2,die_area_um2,3.42379e+06
rtmr_eco2,excepted_endpoints,1120
rtmr_eco2,exceptions,21
rtmr_eco2,hold_slack_ns,0.076388
rtmr_eco2,latency_mode_difference,0
rtmr_eco2,max_delays_ns,127.273
rtmr_eco2,period_ns,7.2727
rtmr_eco2,power_mw,63.1533
rtmr_eco2,setup_slack_ns,0.410493
rtmr_eco2,synth_cells,43943
rtmr_eco2,timed_endpoints,71113
rtmr_eco2,wire_length_um,3.58636e+06
rtmr_g156,bench_bypass_latency_cycles,225
rtmr_g156,bench_bytes_per_cycle,8
rtmr_g156,bench_fec_latency_cycles,225
rtmr_g156,bench_sustained_from_ns,9899.97
rtmr_g156,bench_sustained_to_ns,28419.2
rtmr_g156,cell_area_um2,870486
rtmr_g156,core_area_um2,3.07766e+06
rtmr_g156,die_area_um2,3.29981e+06
rtmr_g156,excepted_endpoints,2050
rtmr_g156,exceptions,21
rtmr_g156,hold_slack_ns,0.060453
rtmr_g156,latency_mode_difference,0
rtmr_g156,max_delays_ns,126.4
rtmr_g156,period_ns,6.4
rtmr_g156,power_mw,125.59
rtmr_g156,setup_slack_ns,0.352322
rtmr_g156,synth_cells,40351
rtmr_g156,timed_endpoints,68680
rtmr_g156,wire_length_um,3.53053e+06
