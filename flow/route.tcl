source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
# the top repairs its side of the link paths against the partition's budgets
set partition_budget_view 1

read_corner_libraries $repair_corners
read_db $level_dir/cts/cts.odb
read_tree_constraints
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir route]
if {$level eq "creq_top"} {
    pad_top_buffers
}

# wire estimates
source $kit_dir/setRC.tcl
set trunk_layers [set grade_clock_trunk_layers_$level]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# clock trunks
# the router holds only nets that reach no register to the clock layers, so
# the nets into the clock gates are held to the trunk's layers one by one
read_tool_hooks
set trunks [clock_trunk_nets]
route_nets_on_layers [lmap net $trunks {$net getName}] [lindex $trunk_layers 0]-[lindex $trunk_layers end]
puts "[llength $trunks] clock trunk nets on [join $trunk_layers {, }]"

# the last line of the congestion table holds the total overflow
proc route_overflow {log} {
    foreach line [split $log \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {![info exists overflow]} {
        stage_failed "no congestion table in the global route's log"
    }
    return $overflow
}

# global route
tee -variable log [list global_route -congestion_report_file $dir/congestion.rpt -verbose]
set overflow [route_overflow $log]
if {$overflow > 0} {
    stage_failed "global route leaves an overflow of $overflow"
}

# repair on the global routes
estimate_parasitics -global_routing
plain_setup_prices

# the clock's wires first show on global routes: the top's mean arrival came
# out 10 to 13 ps later than release 1.3's on a routed top laid out anew, and
# the repair here grew the samples' 81 BUFx4f port buffers to BUFx6f for it,
# so the arrival is brought back first
# the trunk then follows, so that the partitions' registers keep the offset
# from the top's that the tree gave them: on top flow run 89 the trim had
# moved the top's registers about 22 ps earlier and the partitions not, the
# top then held the samples' inputs with 48 ps of hold delay, and flat timing
# of a sample fell to -0.1 ps
set trunk_steps 0
set trunk_figures {}
if {$level eq "creq_top"} {
    set tree_offsets [partition_offsets_mean $repair_corners]
}
lassign [trim_arrivals 0] trim_steps arrival_figures
if {$level eq "creq_top" && $trim_steps > 0} {
    lassign [trim_trunk $tree_offsets] trunk_steps trunk_errors
    dict for {corner value} $trunk_errors {
        lappend trunk_figures trunk_offset_${corner}_ps [format %+.1f $value]
    }
}
# the port delays count from the register nearest the new mean (recover.tcl)
if {$trim_steps > 0} {
    read_tree_constraints
}
# repair only what misses its margin, since the timer sizes every cell once asked
set setup_moves [expr {$route_setup_buffering($level) ? {} : {-skip_buffering}}]
repair_design -slew_margin $route_slew_margin($level) -cap_margin $cap_margin
if {[worst_slack -max -corner [lindex $repair_corners 0]] < $setup_margin} {
    repair_timing -setup -skip_pin_swap {*}$setup_moves -setup_margin $setup_margin
}
if {[tcl::mathfunc::min {*}[lmap corner $repair_corners {worst_slack -min -corner $corner}]] < $hold_margin} {
    repair_hold $hold_margin
    # hold buffers legalized away from a crowded sink drive long wires of their own
    repair_design -slew_margin $route_slew_margin($level) -cap_margin $cap_margin
    if {[worst_slack -max -corner [lindex $repair_corners 0]] < $setup_margin} {
        repair_timing -setup -skip_pin_swap {*}$setup_moves -setup_margin $setup_margin
    }
}
# the setup repair above inserts and shrinks cells without holding every
# slew: in top flow run 35 it added 771 buffers after the last slew repair
# and left 113 slew misses on the routed top
if {[sta::max_slew_violation_count]} {
    repair_design -slew_margin $route_slew_margin($level) -cap_margin $cap_margin
}
connect_supplies
detailed_placement
check_placement -verbose
tee -variable log [list global_route -congestion_report_file $dir/congestion.rpt -verbose]
set overflow [route_overflow $log]
if {$overflow > 0} {
    stage_failed "global route after repair leaves an overflow of $overflow"
}

# antennas
# the kit's technology LEF has no antenna rules, so there is nothing to repair

# detailed route
tee -variable log [list detailed_route -output_drc $dir/drc.rpt -verbose 1]
set markers [router_markers $log]

# fill every row, taps stay
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# the database is written before extraction, which drops the router's patches
finish_stage route 1

# reports on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_reports $dir/timing.rpt $repair_corners
write_summary $dir/summary.txt [concat [cell_figures] [timing_figures $repair_corners] \
    [list overflow $overflow drc_markers $markers arrival_steps $trim_steps trunk_steps $trunk_steps] $arrival_figures $trunk_figures]
