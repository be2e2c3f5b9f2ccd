name,figure,value
rtmr,bench_bypass_latency_cycles,225
rtmr,bench_bytes_per_cycle,8
rtmr,bench_fec_latency_cycles,225
rtmr,cell_area_um2,918449
rtmr,core_area_um2,3.19743e+06
rtmr,die_area_um2,3.42379e+06
rtmr,excepted_endpoints,1038
rtmr,exceptions,21
rtmr,hold_slack_ns,0.091291
rtmr,latency_mode_difference,0
rtmr,max_delays_ns,127.273
rtmr,period_ns,7.2727
rtmr,power_mw,63.3635
rtmr,setup_slack_ns,0.683624
rtmr,synth_cells,43729
rtmr,timed_endpoints,70556
rtmr,wire_length_um,3.66249e+06
