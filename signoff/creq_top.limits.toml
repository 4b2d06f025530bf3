# Flamenco-CREQ top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 24000                       # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 2.5% static drop per rail

[[corner]]
name = "SS"                         # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                         # hold
role = "fast"

[timing]
max_slew_ns = 0.080                 # long-life grade: data nets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz
uncertainty_ns = [0.008, 0.02823]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0                     # AHB-Lite fabric, 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["ch*_smp_*"]                # samples from the front-end DSP, west edge
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["ch*_sym_*"]                # symbols to the demapper, east edge
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["h*", "irq"]                # AHB-Lite slave, north edge
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.5      # single-port
macro_mw.fakeram7_128x64 = 2.5      # single-port

[[goal]]
figure = "bench_symbols_per_cycle"  # sustained workload, lowest channel
min = 1.0
[[goal]]
figure = "bench_latency_cycles"     # sample in to symbol out
max = 13
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0
[[goal]]
figure = "bench_phase_loop_cycles"  # derotator input back to the applied phase
max = 13
[[goal]]
figure = "die_area_um2"             # outline of release 1.3, 175.392 x 368.280 um die
max = 64594
