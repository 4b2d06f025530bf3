name,figure,value
creq_chan,bench_cycles,6000
creq_chan,bench_latency_cycles,8
creq_chan,bench_latency_spread_cycles,0
creq_chan,bench_phase_loop_cycles,11
creq_chan,bench_symbols_per_cycle,1
creq_chan,cell_area_um2,4083.52
creq_chan,core_area_um2,9258.88
creq_chan,die_area_um2,10034.3
creq_chan,excepted_endpoints,0
creq_chan,exceptions,2
creq_chan,hold_slack_ns,0.007447
creq_chan,period_ns,0.941
creq_chan,power_mw,14.8887
creq_chan,setup_slack_ns,0.022805
creq_chan,synth_cells,26887
creq_chan,timed_endpoints,10012
creq_chan,wire_length_um,118616
creq_top,bench_cycles,6000
creq_top,bench_latency_cycles,8
creq_top,bench_latency_spread_cycles,0
creq_top,bench_phase_loop_cycles,11
creq_top,bench_symbols_per_cycle,1
creq_top,cell_area_um2,3180.9
creq_top,core_area_um2,62892.3
creq_top,die_area_um2,64593.4
creq_top,excepted_endpoints,362
creq_top,exceptions,10
creq_top,hold_slack_ns,0.008905
creq_top,max_delays_ns,4.941
creq_top,period_ns,0.941
creq_top,power_mw,72.0459
creq_top,setup_slack_ns,0.022518
creq_top,synth_cells,12508
creq_top,timed_endpoints,12851
creq_top,wire_length_um,269060
