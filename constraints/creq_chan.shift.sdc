# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay $grade_macro_early_derate $memories
set_timing_derate -late -cell_delay $grade_macro_late_derate $memories

# port budgets
# every port takes 3350 ps: the top's 3000 ps outside the block and 330 ps for
# the top's path to this block's edge, as first planned for the functional
# mode. The functional budgets of the link buses now reach 735 ps, but those
# paths start at the top's own registers, not behind the 3000 ps outside, so
# 3350 ps holds every shift path to and from this block.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 3350 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3350 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# hold budgets of the functional constraints' table, since the top's side of
# each path is the same wire and register in both modes; without them the
# link inputs, which the functional budget of 40 ps leaves with fewer hold
# buffers, miss hold in shift by up to 15 ps against a 0 ps minimum delay
set functional [open [file join [file dirname [info script]] creq_chan.func.sdc]]
regexp {\nset port_budgets \{(.*?)\n\}} [read $functional] -> port_budgets
close $functional
foreach {direction patterns budget hold} $port_budgets {
    if {$direction eq "in"} {
        set_input_delay {*}$core -min $hold [get_ports $patterns]
    } else {
        set_output_delay {*}$core -min $hold [get_ports $patterns]
    }
}

# the top's scan-out wire
# the scan ports' buffers stand in the corner rows of the top's south edge, so
# a partition's scan_out drives up to 80 um of the top's wire along it: u_chan3's
# scan_out[2] drove 8.4 fF over 60 um and read 80.6 ps at sign-off (top flow
# run 101), against the 4 fF of the port rule
set_load 12 [get_ports scan_out*]
