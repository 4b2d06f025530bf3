# resets, north edge
# rst_n asserts asynchronously and is released through its reset synchronizer,
# so its wire is bounded by one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
# the asynchronous rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously, and AHB releases it synchronously to hclk: it is
# timed as a bus input (creq_top.func.sdc), into its synchronizer's clears and into
# the slave's address-phase capture, and has no exception

# bridge between clk and hclk
# clk and hclk are asynchronous, and every path between them ends at a two-flop
# synchronizer or at data held until a synchronized handshake, so each path is
# bounded by the period of the capturing clock
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 4000
# paths from clk to hclk have no hold check, being asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# paths from hclk to clk are bounded by the clk period, as above
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 941
# paths from hclk to clk have no hold check, being asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
