name,figure,value
slice,bench_beam_msps,7.68
slice,bench_cycles,21663
slice,bench_latency_cycles,44
slice,bench_output_msps,61.44
slice,cell_area_um2,195970
slice,core_area_um2,483773
slice,die_area_um2,495767
slice,excepted_endpoints,49
slice,exceptions,17
slice,hold_slack_ns,0.01628
slice,max_delays_ns,7.2338
slice,period_ns,7.2338
slice,power_mw,19.8107
slice,setup_slack_ns,0.049984
slice,synth_cells,12142
slice,timed_endpoints,4636
slice,wire_length_um,475076
