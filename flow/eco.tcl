source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
# the top repairs its side of the link paths against the partition's budgets
set partition_budget_view 1

read_corner_libraries $repair_corners
read_db $level_dir/route/route.odb
read_tree_constraints
set_dont_use [concat $dont_use $level_dont_use($level)]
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

# the next drive strength of the same cell and flavour
proc larger_master {master} {
    if {![regexp {^(.*x)(\d+)f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem drive flavour]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp {^(.*x)(\d+)f?(_ASAP7_75t_[A-Z]+)$} [$candidate getName] -> other_stem other_drive other_flavour]
                && $other_stem eq $stem && $other_flavour eq $flavour && $other_drive > $drive
                && ($best eq "" || $other_drive < $best_drive)} {
                set best $candidate
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# drivers of the pins over the slew limit, and the cells on failing setup paths
proc eco_targets {{with_setup 1}} {
    set targets {}
    tee -variable report {report_check_types -max_slew -max_capacitance -violators -format end}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-} $line -> name pin]} {
            set pin [get_pins $name/$pin]
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            foreach driver $pin {
                lappend targets [get_full_name [get_property $driver instance]]
            }
        }
    }
    if {!$with_setup} {
        return [lsort -unique $targets]
    }
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend targets [get_full_name [get_property $pin instance]]
            }
        }
    }
    return [lsort -unique $targets]
}

# at the top every repair that moved or added cells round the east channel's
# mouth left the incremental route 15 to 100 faults after 15 minutes, and a
# whole new route detoured afresh (288 slew and 15 setup misses after it); the
# top's ECO therefore swaps cells to a faster flavour of the same size, which
# changes neither placement nor wires, and grows only what that leaves
if {$eco_mode($level) eq "swap"} {
    while {$found ne {} && $rounds < $eco_rounds} {
        incr rounds
        set swapped 0
        foreach name [eco_targets] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set faster [faster_master [$inst getMaster]]
            if {$faster ne ""} {
                $inst swapMaster $faster
                incr swapped
            }
        }
        incr resized $swapped
        set found [violations $repair_corners]
        puts "eco: round $rounds, $swapped cells swapped, violations: [expr {$found eq {} ? "none" : $found}]"
        if {$swapped == 0} {
            break
        }
    }

    # a driver that is already of the fastest flavour gets the next size up,
    # legalized with every other cell held, and only its own nets are routed
    # again; a grown cell loads its own inputs more, so this takes rounds too
    set passes 0
    while {([lsearch -exact $found slew] >= 0 || [lsearch -exact $found capacitance] >= 0) && $passes < $eco_rounds} {
        # a rerouted net can leave a driver of a slower flavour over the limit
        # (top flow run 39: two misses left behind a BUFx3 of the regular
        # flavour); it is swapped first, which moves no wire and takes no pass
        set swapped 0
        foreach name [eco_targets 0] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set faster [faster_master [$inst getMaster]]
            if {$faster ne ""} {
                $inst swapMaster $faster
                incr swapped
            }
        }
        if {$swapped} {
            incr resized $swapped
            set found [violations $repair_corners]
            puts "eco: $swapped drivers swapped to a faster flavour, violations: [expr {$found eq {} ? "none" : $found}]"
            continue
        }
        incr passes
        remove_fillers
        read_tool_hooks
        route_nets_on_layers [lmap net [clock_trunk_nets] {$net getName}] [lindex $trunk_layers 0]-[lindex $trunk_layers end]
        global_route -start_incremental
        set grown {}
        set splits {}
        set touched_nets {}
        foreach name [eco_targets 0] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [faster_master [$inst getMaster]] ne ""} {
                continue
            }
            set larger [larger_master [$inst getMaster]]
            if {$larger ne "" && [regexp {x(\d+)} [[$inst getMaster] getName] -> drive] && $drive < $eco_split_drive} {
                $inst swapMaster $larger
                lappend grown $inst
            } else {
                lappend splits $inst
            }
        }

        puts "eco: [llength $grown] drivers grown, [llength $splits] kept for a split"
        # a strong driver on a long wire keeps its size, and a buffer takes the
        # loads over the limit, placed among them
        tee -variable report {report_check_types -max_slew -violators -format end}
        set far {}
        foreach line [split $report \n] {
            if {[regexp {^(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-} $line -> name pin]
                && [get_property [get_pins $name/$pin] direction] eq "input"} {
                set net [get_nets -of_objects [get_pins $name/$pin]]
                set driver [get_property [get_pins -of_objects $net -filter "direction == output"] instance]
                if {[lsearch -exact $splits [$block findInst [get_full_name $driver]]] >= 0} {
                    dict lappend far [get_full_name $net] $name/$pin
                }
            }
        }
        dict for {net pins} $far {
            set xs {}
            set ys {}
            foreach pin $pins {
                set box [[$block findInst [file dirname $pin]] getBBox]
                lappend xs [um [$box xMin]]
                lappend ys [um [$box yMin]]
            }
            set at [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
            puts "eco: [llength $pins] loads of $net split off at $at"
            set buffer [insert_buffer -buffer_cell $eco_split_buffer -load_pins [get_pins $pins] -location $at \
                -buffer_name eco_split -net_name eco_split]
            lappend grown [$block findInst [get_full_name $buffer]]
            lappend touched_nets [$block findNet $net]
            incr added
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $grown $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
        set touched 0
        foreach inst $grown {
            foreach iterm [$inst getITerms] {
                lappend touched_nets [$iterm getNet]
            }
        }
        foreach net [lsort -unique $touched_nets] {
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
        global_route -end_incremental
        set route_limit [route_time_limit 900]
        tee -variable log [list detailed_route -output_drc $dir/drc.rpt -verbose 1 {*}$route_limit]
        set markers [router_markers $log]
        filler_placement $fill_masters
        connect_supplies
        check_placement -verbose
        extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
        incr resized [expr {[llength $grown] - [dict size $far]}]
        set found [violations $repair_corners]
        puts "eco: [expr {[llength $grown] - [dict size $far]}] cells grown, [dict size $far] nets split, $touched nets routed again, violations: [expr {$found eq {} ? "none" : $found}]"
    }
}

# each round's new wires can detour round a crowded spot, so the repair is
# judged again on fresh parasitics, for a fixed number of rounds at most
while {$eco_mode($level) eq "repair" && $found ne {} && $rounds < $eco_rounds} {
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
    repair_hold $hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {[worst_slack -max -corner [lindex $repair_corners 0]] < $setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }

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
