# clocks
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.23 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# scan_mode is 0 in the functional mode, so the synchronized resets act
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay $grade_macro_early_derate $memories
set_timing_derate -late -cell_delay $grade_macro_late_derate $memories

source [file join [file dirname [info script]] creq_top.crossings.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# samples, west edge
set samples [get_ports {ch*_smp_*}]
set_input_delay {*}$core -max 376 $samples
set_input_delay {*}$core -min 0 $samples

# symbols, east edge
set symbols [get_ports {ch*_sym_*}]
set_output_delay {*}$core -max 424 $symbols
set_output_delay {*}$core -min 0 $symbols

# ahb-lite and interrupt, north edge
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan, south edge
# scan pins carry nothing in this mode, and a tenth of the period keeps them timed
set core_scan [get_ports {scan_en scan_mode scan_in[*]}]
set core_scan [delete_from_list $core_scan [get_ports {scan_in[17]}]]
set_input_delay {*}$core -max 94 $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$bus -max 400 [get_ports {scan_in[17]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[17]}]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[17]}]]
set_output_delay {*}$core -max 94 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$bus -max 400 [get_ports {scan_out[17]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[17]}]
