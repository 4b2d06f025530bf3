source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_corner_libraries $repair_corners
read_db $level_dir/route/route.odb
read_tree_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set dir [stage_dir eco]
if {$level eq "creq_top"} {
    pad_top_buffers
}

source $kit_dir/setRC.tcl
set trunk_layers [set grade_clock_trunk_layers_$level]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# parasitics
# a sign-off run's own SPEF files are read when ECO_SPEF_DIR names them,
# which must be those of this same routed database
proc read_parasitics {corners} {
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach corner $corners {
            set spef $::env(ECO_SPEF_DIR)/$corner.spef
            if {![file exists $spef]} {
                stage_failed "no parasitics at $spef"
            }
            read_spef -corner $corner $spef
        }
        return spef
    }
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
    return extracted
}

proc violations {corners} {
    set found {}
    if {[worst_slack -max -corner [lindex $corners 0]] < 0} {
        lappend found setup
    }
    foreach corner $corners {
        if {[worst_slack -min -corner $corner] < 0} {
            lappend found hold_$corner
        }
    }
    if {[sta::max_slew_violation_count]} {
        lappend found slew
    }
    if {[sta::max_capacitance_violation_count]} {
        lappend found capacitance
    }
    return $found
}

set source [read_parasitics $repair_corners]
timing_reports $dir/before.rpt $repair_corners
set found [violations $repair_corners]
set found_before $found
puts "eco: parasitics $source, violations: [expr {$found eq {} ? "none" : $found}]"

set resized 0
set added 0
set rounds 0
set markers [dict get [read_summary $level_dir/route/summary.txt] drc_markers]

# each round's new wires can detour round a crowded spot, so the repair is
# judged again on fresh parasitics, for a fixed number of rounds at most
while {$found ne {} && $rounds < $eco_rounds} {
    incr rounds
    remove_fillers

    # cells that stand are locked, so that only new and resized cells move
    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [[$inst getMaster] getName]
    }

    read_tool_hooks
    route_nets_on_layers [lmap net [clock_trunk_nets] {$net getName}] [lindex $trunk_layers 0]-[lindex $trunk_layers end]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $standing $name]} {
            incr added
        } elseif {[[$inst getMaster] getName] ne [dict get $standing $name]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    connect_supplies
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental

    # at the top the incremental route round the east channel's mouth went on
    # for half an hour with 10 to 20 faults left, so it is stopped after 15 minutes
    set route_limit [expr {$level eq "creq_top" ? [route_time_limit 900] : {}}]
    tee -variable log [list detailed_route -output_drc $dir/drc.rpt -verbose 1 {*}$route_limit]
    set markers [router_markers $log]
    filler_placement $fill_masters
    connect_supplies
    check_placement -verbose

    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
    set found [violations $repair_corners]
    puts "eco: round $rounds, violations: [expr {$found eq {} ? "none" : $found}]"
}
puts "eco: $resized cells resized, $added added in $rounds rounds"

finish_stage eco 1

# reports on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_reports $dir/timing.rpt $repair_corners
set left [violations $repair_corners]
write_summary $dir/summary.txt [concat [cell_figures] [timing_figures $repair_corners] \
    [list drc_markers $markers parasitics $source violations_before [llength $found_before] violations_after [llength $left] \
        resized $resized added $added rounds $rounds]]
