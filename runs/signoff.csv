name,figure,value
chip,bench_beam_msps,7.68
chip,bench_cycles,21669
chip,bench_latency_cycles,44
chip,bench_output_msps,61.44
chip,cell_area_um2,661363
chip,core_area_um2,4.17569e+06
chip,die_area_um2,7.67844e+06
chip,excepted_endpoints,1440
chip,exceptions,24
chip,hold_slack_ns,0.008844
chip,max_delays_ns,54.4676
chip,multicycles,3
chip,period_ns,7.2338
chip,power_mw,213.642
chip,setup_slack_ns,0.015946
chip,synth_cells,22772
chip,timed_endpoints,19642
chip,wire_length_um,2.67223e+06
slice,bench_beam_msps,7.68
slice,bench_cycles,21669
slice,bench_latency_cycles,44
slice,bench_output_msps,61.44
slice,cell_area_um2,197051
slice,core_area_um2,483773
slice,die_area_um2,495767
slice,excepted_endpoints,51
slice,exceptions,17
slice,hold_slack_ns,0.028234
slice,max_delays_ns,7.2338
slice,period_ns,7.2338
slice,power_mw,19.9436
slice,setup_slack_ns,0.046739
slice,synth_cells,12138
slice,timed_endpoints,4567
slice,wire_length_um,477107
