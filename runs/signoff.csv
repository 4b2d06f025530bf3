name,figure,value
creq_chan,bench_cycles,6000
creq_chan,bench_latency_cycles,8
creq_chan,bench_latency_spread_cycles,0
creq_chan,bench_phase_loop_cycles,11
creq_chan,bench_symbols_per_cycle,1
creq_chan,cell_area_um2,3977.26
creq_chan,core_area_um2,9258.88
creq_chan,die_area_um2,10034.3
creq_chan,excepted_endpoints,0
creq_chan,exceptions,2
creq_chan,hold_slack_ns,0.007364
creq_chan,period_ns,0.941
creq_chan,power_mw,14.7561
creq_chan,setup_slack_ns,0.038561
creq_chan,synth_cells,25483
creq_chan,timed_endpoints,9696
creq_chan,wire_length_um,114314
