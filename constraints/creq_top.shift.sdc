# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]
# scan_mode holds the synchronized resets inactive while shifting
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay $grade_macro_early_derate $memories
set_timing_derate -late -cell_delay $grade_macro_late_derate $memories

# the bounds between the clocks stay as in the functional mode
source [file join [file dirname [info script]] creq_top.crossings.sdc]

# port budgets
# every port has 3000 ps each way on the clock of its chain or bus
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn scan_in[17]}]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq scan_out[17]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk hclk rst_n hresetn}] $bus_inputs]]
set core_outputs [delete_from_list [all_outputs] $bus_outputs]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$bus -max 3000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 3000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
