name,figure,value
creq_chan,bench_cycles,6000
creq_chan,bench_latency_cycles,8
creq_chan,bench_latency_spread_cycles,0
creq_chan,bench_phase_loop_cycles,11
creq_chan,bench_symbols_per_cycle,1
creq_chan,cell_area_um2,4083.65
creq_chan,core_area_um2,9258.88
creq_chan,die_area_um2,10034.3
creq_chan,excepted_endpoints,0
creq_chan,exceptions,2
creq_chan,hold_slack_ns,0.013025
creq_chan,period_ns,0.941
creq_chan,power_mw,15.1574
creq_chan,setup_slack_ns,0.007721
creq_chan,synth_cells,25655
creq_chan,timed_endpoints,9824
creq_chan,wire_length_um,116502
creq_top,bench_cycles,6000
creq_top,bench_latency_cycles,8
creq_top,bench_latency_spread_cycles,0
creq_top,bench_phase_loop_cycles,11
creq_top,bench_symbols_per_cycle,1
creq_top,cell_area_um2,3121.2
creq_top,core_area_um2,65250.7
creq_top,die_area_um2,66979.8
creq_top,excepted_endpoints,362
creq_top,exceptions,10
creq_top,hold_slack_ns,0.004685
creq_top,max_delays_ns,4.941
creq_top,period_ns,0.941
creq_top,power_mw,74.0098
creq_top,setup_slack_ns,0.030238
creq_top,synth_cells,12634
creq_top,timed_endpoints,12689
creq_top,wire_length_um,280493
creq_top_121,bench_cycles,6000
creq_top_121,bench_latency_cycles,8
creq_top_121,bench_latency_spread_cycles,0
creq_top_121,bench_phase_loop_cycles,11
creq_top_121,bench_symbols_per_cycle,1
creq_top_121,cell_area_um2,3127.1
creq_top_121,core_area_um2,65250.7
creq_top_121,die_area_um2,66979.8
creq_top_121,excepted_endpoints,362
creq_top_121,exceptions,10
creq_top_121,hold_slack_ns,0.004689
creq_top_121,max_delays_ns,4.941
creq_top_121,period_ns,0.941
creq_top_121,power_mw,74.0111
creq_top_121,setup_slack_ns,0.030736
creq_top_121,synth_cells,12615
creq_top_121,timed_endpoints,12705
creq_top_121,wire_length_um,281421
creq_top_eco,bench_cycles,6000
creq_top_eco,bench_latency_cycles,8
creq_top_eco,bench_latency_spread_cycles,0
creq_top_eco,bench_phase_loop_cycles,11
creq_top_eco,bench_symbols_per_cycle,1
creq_top_eco,cell_area_um2,3121.2
creq_top_eco,core_area_um2,65250.7
creq_top_eco,die_area_um2,66979.8
creq_top_eco,excepted_endpoints,362
creq_top_eco,exceptions,10
creq_top_eco,hold_slack_ns,0.004691
creq_top_eco,max_delays_ns,4.941
creq_top_eco,period_ns,0.941
creq_top_eco,power_mw,74.0118
creq_top_eco,setup_slack_ns,0.014302
creq_top_eco,synth_cells,12615
creq_top_eco,timed_endpoints,12705
creq_top_eco,wire_length_um,283116
