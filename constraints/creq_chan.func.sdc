# clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28.23 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay $grade_macro_early_derate $memories
set_timing_derate -late -cell_delay $grade_macro_late_derate $memories

# port budgets
# Each budget counts from this block's mean clock arrival at its registers
# (at_mean_arrival), so it holds the top's side of the path and the offset
# between the top's registers and this block's. The budgets of the samples,
# symbols, configuration and lock buses and rst_n stand in the table below,
# which the top's port budget check reads too; the top's repair stages time
# this block by a view whose arcs make its side of each of these ports exactly
# what the budget leaves of the cycle (design review DR-18). The scan pins'
# budget is 94 at the top + 200 up the channels to u_chan0 + 30 = 324, set
# to 330.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# samples, west edge, from the top's input ports: 376 outside the top; the
# plan added 30 for the port buffer and 30 of skew (440). On the routed top
# the port buffer takes 30 to 45 ps at SS, and the input delay counts from the
# top's reference register's late arrival, about 45 ps after its registers'
# mean at SS under the grade's derates: the top's side reaches 450.2 ps on
# flow run 49, set to 475.
# symbols, east edge, to the top's output ports: 424 outside the top; the plan
# added 45 for the wire across the east channel and the port buffer and 30 of
# skew (500). The output delay counts from the reference register's early
# arrival, about 50 ps before the mean at SS, and the top repairs the
# symbols' hold: the top's side reaches 561.8 ps on flow run 49, set to 575.
# configuration and lock buses, east edge, and rst_n, north edge: the top
# registers them in its north block and runs them down the east channel with
# repeaters. Measured at SS on top flow run 32 and partition flow run 33 (the
# top's side there from the top's own mean arrival):
#   inputs, all groups           top up to 597 (lck_centre), partition up to 240
#   cfg_ack, cfg_err, cfg_rdata  top up to 683 (cfg_rdata), partition up to 232
#   lck_valid, lck_mean, lck_sat top up to 486 (lck_valid), partition up to 215
# Each group's budget is the top's worst side plus about half of what the two
# sides leave of the 913 ps after uncertainty: 630 in, 580 for the lck_
# outputs. cfg_rdata has no room on these figures; the top's side of it took
# 683 to 735 ps over flow runs 32 to 47, and its group's budget of 735 ps asks
# the partition for 178 ps or less.
# hold budgets, the last column: the earliest arrival that the top's side
# gives at FF without repair, from this block's mean arrival, less 7 to 15 ps,
# so that each path's hold is repaired at one level only. Measured on top
# flow run 44: the samples come about 38 ps before the mean through the port
# buffer alone, so this block repairs their hold (-50); the cfg_, lck_ and
# rst_n inputs come 40.3 (rst_n) to 125 ps after it (40); the top repairs the
# outputs' hold, and takes the symbols 7 ps before the mean (-15), cfg_ack,
# cfg_err and cfg_rdata 38 ps after it (25) and the lck_ outputs 29 ps after
# it (15). A negative output hold budget asks this block to deliver no
# earlier than that much after its mean.
set port_budgets {
    in  {smp_valid smp_i0* smp_q0* smp_i1* smp_q1*} 475 -50
    out {sym_valid sym_i* sym_q*} 575 -15
    in  {cfg_req cfg_write cfg_addr* cfg_wdata* lck_ack lck_centre* lck_boost* lck_ul* lck_ll* rst_n} 630 40
    out {cfg_ack cfg_err cfg_rdata*} 735 25
    out {lck_valid lck_mean* lck_sat} 580 15
}
foreach {direction patterns budget hold} $port_budgets {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
        set_input_delay {*}$core -max $budget $ports
        set_input_delay {*}$core -min $hold $ports
    } else {
        set_output_delay {*}$core -max $budget $ports
        set_output_delay {*}$core -min $hold $ports
    }
}

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 330 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 330 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# the top's scan-out wire
# the scan ports' buffers stand in the corner rows of the top's south edge, so
# a partition's scan_out drives up to 80 um of the top's wire along it: u_chan3's
# scan_out[2] drove 8.4 fF over 60 um and read 80.6 ps at sign-off (top flow
# run 101), against the 4 fF of the port rule
set_load 12 [get_ports scan_out*]
