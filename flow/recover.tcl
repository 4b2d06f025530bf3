source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
# the top keeps its side of the link paths within the partition's budgets
set partition_budget_view 1

read_corner_libraries $repair_corners
read_db $level_dir/eco/eco.odb
read_tree_constraints
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir recover]
if {$level eq "creq_top"} {
    pad_top_buffers
}
source $kit_dir/setRC.tcl
set trunk_layers [set grade_clock_trunk_layers_$level]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

# a flavour swap keeps the cell's outline and pins, so the routed wires stand
proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc cell_leakage {} {
    tee -variable text -quiet [list report_power -corner [lindex $::repair_corners 0]]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
            set sum($group) $leakage
        }
    }
    if {[array size sum] != 3} {
        stage_failed "no leakage by group in the power report"
    }
    return [expr {($sum(Sequential) + $sum(Combinational) + $sum(Clock)) * 1e6}]
}

proc worst_output {inst property} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [get_property [sta::db_to_sta_pin $iterm] $property]
        if {$value eq ""} {
            continue
        }
        if {$worst eq ""} {
            set worst $value
        } elseif {$property eq "slack_max"} {
            set worst [expr {min($worst, $value)}]
        } else {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# the slowest edge on the nets that a cell drives, at its loads as well
proc worst_net_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set slew [get_property [sta::db_to_sta_pin $other] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# every logic cell off the clock network, slackest first; a cell is swapped
# while its paths keep vt_recovery_slack at SS and its output stays within the
# repair's slew margin, else it goes back
proc swap_back {from to} {
    set slew_limit [expr {$::grade_data_transition_ps * (100 - $::slew_margin) / 100.0}]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match ${::spare_prefix}* [$inst getName]]} {
            continue
        }
        if {![regsub "_${from}\$" [$master getName] "_$to" name]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                set clock 1
                break
            }
        }
        set slack [worst_output $inst slack_max]
        if {$clock || $slack eq "" || $slack < $::vt_recovery_slack} {
            continue
        }
        lappend candidates [list $slack [$inst getName] [$master getName] $name]
    }
    set swapped 0
    set restored 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate first name old new
        set inst [[ord::get_db_block] findInst $name]
        if {[worst_output $inst slack_max] < $::vt_recovery_slack} {
            continue
        }
        # the cells that drive this one see a new input load
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set pin [sta::db_to_sta_pin $other]
                    lappend drivers $pin [get_property $pin slack_max]
                }
            }
        }
        replace_cell [get_cells $name] [get_lib_cells */$new]
        set worse 0
        foreach {pin before} $drivers {
            set after [get_property $pin slack_max]
            if {$before ne "" && $after ne "" && $after < min($before, $::vt_recovery_slack) - 0.01} {
                set worse 1
            }
        }
        if {$::swap_slew_at_loads($::level)} {
            set slew [worst_net_slew $inst]
        } else {
            set slew [worst_output $inst slew_max]
        }
        if {$worse || [worst_output $inst slack_max] < $::vt_recovery_slack || $slew > $slew_limit} {
            replace_cell [get_cells $name] [get_lib_cells */$old]
            incr restored
        } else {
            if {![dict exists $::swapped_from $name]} {
                dict set ::swapped_from $name $old
            }
            incr swapped
        }
    }
    puts "$from to $to: [llength $candidates] cells with [format %.0f $::vt_recovery_slack] ps, $swapped swapped, $restored restored"
    return $swapped
}

# a swap also changes the load on the cell's drivers, which its own check
# doesn't see: cells beside a new slew miss go back to their old flavour
proc slew_misses {} {
    tee -variable text -quiet {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc restore_beside_misses {} {
    set restored 0
    foreach pin [slew_misses] {
        if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "NULL"} {
            continue
        }
        set names {}
        foreach iterm [[$iterm getNet] getITerms] {
            lappend names [[$iterm getInst] getName]
        }
        foreach name $names {
            if {[dict exists $::swapped_from $name]} {
                replace_cell [get_cells $name] [get_lib_cells */[dict get $::swapped_from $name]]
                dict unset ::swapped_from $name
                incr restored
            }
        }
    }
    return $restored
}

# sizing
# a smaller drive of the same cell and flavour keeps the cell's origin, and
# the nets on its pins are routed again; the kit's delay cells go down by delay
proc drive_class {name} {
    if {[regexp {^HB(\d)xp67_ASAP7_75t_(R|L|SL)$} $name -> delay flavour]} {
        return [list HB_$flavour $delay]
    }
    if {![regexp {^(\w+?)x(p?)(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $name -> stem fraction whole rest wide flavour]} {
        return ""
    }
    if {$fraction ne ""} {
        set drive [expr {double("0.$whole")}]
    } else {
        set drive [expr {$whole + ($rest eq "" ? 0.0 : double("0.[string range $rest 1 end]"))}]
    }
    if {$wide ne ""} {
        set drive [expr {$drive + 0.05}]
    }
    return [list ${stem}_$flavour $drive]
}

proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# every master that sizing may choose, by class, largest drive first
proc sizing_classes {} {
    set classes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master getType] ne "CORE"} {
                continue
            }
            set barred 0
            foreach pattern $::sizing_dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            set class [drive_class $name]
            if {$barred || $class eq ""} {
                continue
            }
            dict lappend classes [lindex $class 0] [list [lindex $class 1] $master]
        }
    }
    dict for {class members} $classes {
        dict set classes $class [lsort -real -decreasing -index 0 $members]
    }
    return $classes
}

# the drives below a master, next smaller first, that fit in its outline
proc smaller_masters {master} {
    set class [drive_class [$master getName]]
    if {$class eq "" || ![dict exists $::sizing_classes [lindex $class 0]]} {
        return {}
    }
    set pins [pin_names $master]
    set smaller {}
    foreach member [dict get $::sizing_classes [lindex $class 0]] {
        lassign $member drive other
        if {$drive < [lindex $class 1] && [$other getWidth] <= [$master getWidth] && [pin_names $other] eq $pins} {
            lappend smaller $other
        }
    }
    return $smaller
}

proc on_clock {iterm} {
    return [expr {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]}]
}

# worst setup and hold slack over a cell's data pins
proc data_slacks {inst} {
    set setup ""
    set hold ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" || [on_clock $iterm]} {
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {$late ne "" && ($setup eq "" || $late < $setup)} {
            set setup $late
        }
        if {$early ne "" && ($hold eq "" || $early < $hold)} {
            set hold $early
        }
    }
    return [list $setup $hold]
}

proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [on_clock $iterm]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set pin [sta::db_to_sta_pin $other]
                lappend drivers $pin [get_property $pin slack_max] [get_property $pin slack_min]
            }
        }
    }
    return $drivers
}

# logic cells and registers, off the clock tree, not spare and not held
proc sizing_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match ${::spare_prefix}* [$inst getName]]} {
            continue
        }
        if {[smaller_masters $master] eq {} || ($::sizing_scope($::level) eq "registers" && ![$master isSequential])} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[on_clock $iterm] && !([$master isSequential] && [$iterm isInputSignal])} {
                set clocked 1
            }
        }
        if {$clocked} {
            continue
        }
        lassign [data_slacks $inst] setup hold
        if {$setup eq "" || $setup < $::vt_recovery_slack + $::sizing_route_margin} {
            continue
        }
        # a net that carries a path below the recovery slack or near the hold
        # margin keeps its wires, since a new route of it would move that path
        set critical 0
        foreach {pin late early} [input_drivers $inst] {
            if {($late ne "" && $late < $::vt_recovery_slack) || ($early ne "" && $early < $::hold_margin + $::sizing_hold_guard)} {
                set critical 1
            }
        }
        if {$critical} {
            continue
        }
        lappend candidates [list $setup [$inst getName] [$master isSequential]]
    }
    # registers first, since their clock pins switch on every edge
    return [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 0 $candidates]]
}

# the level's cells, macros and taps without spares and fill, as the
# floorplan check counts them
proc bare_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
            || [string match ${::spare_prefix}* [$inst getName]]} {
            continue
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# a cell goes down while every path through it keeps the recovery slack at SS
# and the hold margin at FF, each with a guard for the new routes, its
# drivers lose neither, and its output stays within the slew margin of the
# repair on global routes
proc size_down {} {
    set slew_limit [expr {$::grade_data_transition_ps * (100 - $::route_slew_margin($::level)) / 100.0}]
    set candidates [sizing_candidates]
    set sized 0
    set refused 0
    foreach candidate $candidates {
        set name [lindex $candidate 1]
        set inst [[ord::get_db_block] findInst $name]
        foreach smaller [smaller_masters [$inst getMaster]] {
            set old [[$inst getMaster] getName]
            set saved [expr {[master_area [$inst getMaster]] - [master_area $smaller]}]
            if {$::sizing_area - $saved < $::sizing_area_floor} {
                break
            }
            lassign [data_slacks $inst] setup_before hold_before
            set drivers [input_drivers $inst]
            replace_cell [get_cells $name] [get_lib_cells */[$smaller getName]]
            lassign [data_slacks $inst] setup hold
            set worse [expr {$setup < $::vt_recovery_slack + $::sizing_route_margin
                || $hold < min($hold_before, $::hold_margin + $::sizing_hold_guard) - 0.01
                || [worst_output $inst slew_max] > $slew_limit}]
            foreach {pin late early} $drivers {
                set late_after [get_property $pin slack_max]
                set early_after [get_property $pin slack_min]
                if {($late ne "" && $late_after ne "" && $late_after < min($late, $::vt_recovery_slack + $::sizing_route_margin) - 0.01)
                    || ($early ne "" && $early_after ne "" && $early_after < min($early, $::hold_margin + $::sizing_hold_guard) - 0.01)} {
                    set worse 1
                }
            }
            if {$worse} {
                replace_cell [get_cells $name] [get_lib_cells */$old]
                incr refused
                break
            }
            if {![dict exists $::sized_from $name]} {
                dict set ::sized_from $name $old
            }
            lappend ::changed $name
            set ::sizing_area [expr {$::sizing_area - $saved}]
            incr sized
        }
    }
    puts "sizing: [llength $candidates] cells with [format %.0f [expr {$::vt_recovery_slack + $::sizing_route_margin}]] ps, $sized steps down, $refused refused"
    return $sized
}

# the cells that sizing changed go back to their old drive
proc restore_sized {names} {
    set restored 0
    foreach name [lsort -unique $names] {
        if {[dict exists $::sized_from $name]} {
            replace_cell [get_cells $name] [get_lib_cells */[dict get $::sized_from $name]]
            dict unset ::sized_from $name
            lappend ::changed $name
            incr restored
        }
    }
    return $restored
}

# cells on the nets of slew and capacitance misses
proc cells_beside_misses {} {
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
    set names {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            continue
        }
        if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            lappend names [[$other getInst] getName]
        }
    }
    return $names
}

proc drivers_of_misses {} {
    tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
    set names {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            continue
        }
        if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend names [[$other getInst] getName]
            }
        }
    }
    return [lsort -unique $names]
}

# drivers of the routed-again nets with a pin over a slew limit, since the
# sign-off's extraction read such an edge up to 3 ps slower than the flow
proc slow_rerouted_drivers {limit} {
    set names {}
    foreach name $::rerouted {
        set net [[ord::get_db_block] findNet $name]
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$driver ne "" && $worst > $limit} {
            lappend names $driver
        }
    }
    return [lsort -unique $names]
}

# the nets on every pin of the sized cells lose their wires and are routed
# again; cells keep their places, and the fill closes the space they leave
proc route_sized {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [lsort -unique $::changed] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    check_placement -verbose
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    tee -variable log [list detailed_route -output_drc $::dir/drc.rpt -verbose 1 {*}[route_time_limit 1800]]
    set markers [router_markers $log]
    filler_placement $::fill_masters
    connect_supplies
    check_placement -verbose
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
    set ::changed {}
    set ::rerouted [dict keys $nets]
    return [list [dict size $nets] $markers]
}

# the clock's mean arrival is brought back before the flavour swaps, which
# then see the paths that it sets, and once more after sizing; the figures
# that the stage holds to are taken with the clock at its reference
lassign [trim_arrivals] trim_steps arrival_figures
# the output and input delays count from the register nearest the mean
# arrival, which the constraints pick when they are read: after a step they
# are read again, since on top flow run 88 a step that moved one leaf's
# registers 6 ps earlier left the outputs timed against a register that was
# no longer at the mean (the symbols read -5.7 ps, 0.1 ps once read again)
if {$trim_steps > 0} {
    read_tree_constraints
}
set before [concat [timing_figures $repair_corners] [list leakage_nw [format %.1f [cell_leakage]]] [vt_counts]]
timing_reports $dir/before.rpt $repair_corners
set swapped_from {}
set lvt [swap_back SL L]
set rvt [swap_back L R]
set slew_restored 0
for {set pass 0} {$pass < 3 && [sta::max_slew_violation_count] > [dict get $before max_slew_violations]} {incr pass} {
    set count [restore_beside_misses]
    incr slew_restored $count
    puts "$count cells beside slew misses restored"
}
set swapped_after [timing_figures $repair_corners]

set sizing_classes [sizing_classes]
set sized_from {}
set changed {}
set sized_cells 0
set routed_nets 0
set markers 0
set sizing_restored 0
set sizing_faster 0
set sizing [expr {$sizing && $sizing_scope($level) ne "none"}]
if {$sizing} {
    remove_fillers
    read_tool_hooks
    route_nets_on_layers [lmap net [clock_trunk_nets] {$net getName}] [lindex $trunk_layers 0]-[lindex $trunk_layers end]
    global_route -start_incremental
    unset_dont_use [get_lib_cells *]
    set_dont_use $sizing_dont_use
    set core [$block getCoreArea]
    set sizing_area [bare_area]
    set sizing_area_floor [expr {$sizing_least_utilization($level) * [um [expr {[$core xMax] - [$core xMin]}]]
        * [um [expr {[$core yMax] - [$core yMin]}]]}]
    for {set pass 0} {$pass < $sizing_passes} {incr pass} {
        if {![size_down]} {
            break
        }
    }
    for {set pass 0} {$pass < 3 && ([sta::max_slew_violation_count] > [dict get $before max_slew_violations]
        || [sta::max_capacitance_violation_count] > [dict get $before max_capacitance_violations])} {incr pass} {
        set count [restore_sized [cells_beside_misses]]
        incr sizing_restored $count
        puts "sizing: $count cells beside slew and capacitance misses restored"
    }
    set sized_cells [dict size $sized_from]
    lassign [route_sized] routed_nets markers
    puts "sizing: $sized_cells cells smaller, $routed_nets nets routed again, $markers router markers"

    # a new route can leave a driver over the slew or load limit, or within
    # the repair's slew margin of it; it takes a faster flavour of its size,
    # which keeps its wires
    set slew_limit [expr {$grade_data_transition_ps * (100 - $slew_margin) / 100.0}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set count 0
        foreach name [lsort -unique [concat [drivers_of_misses] [slow_rerouted_drivers $slew_limit]]] {
            set inst [$block findInst $name]
            if {[set faster [faster_master [$inst getMaster]]] ne ""} {
                replace_cell [get_cells $name] [get_lib_cells */[$faster getName]]
                incr count
            }
        }
        incr sizing_faster $count
        puts "sizing: $count drivers over the slew limits take a faster flavour"
        if {$count == 0} {
            break
        }
    }

    puts "sizing: setup [format %.1f [worst_slack -max -corner [lindex $repair_corners 0]]] ps, hold at FF [format %.1f [worst_slack -min -corner FF]] ps after the route"
    set sized_cells [dict size $sized_from]
    puts "sizing: [format %.1f $sizing_area] um2 without spares and fill, floor [format %.1f $sizing_area_floor] um2"
    set_dont_use [concat $dont_use $level_dont_use($level)]
}
timing_reports $dir/sized.rpt $repair_corners
lassign [trim_arrivals] more arrival_figures
incr trim_steps $more
if {$more > 0} {
    read_tree_constraints
}

set after [concat [timing_figures $repair_corners] [list leakage_nw [format %.1f [cell_leakage]]] [vt_counts]]

# no end may fall below where it stood or below the recovery slack, whichever
# is lower
set setup_floor [expr {min([dict get $before wns_ps], $vt_recovery_slack) - ($sizing ? $sizing_route_allowance : 0.05)}]
if {[dict get $after wns_ps] < $setup_floor} {
    stage_failed "setup fell to [dict get $after wns_ps] ps from [dict get $before wns_ps]"
}
foreach corner $repair_corners {
    set hold_floor [expr {min([dict get $before hold_wns_${corner}_ps], $hold_margin) - ($sizing ? $sizing_hold_allowance : 0)}]
    if {[dict get $after hold_wns_${corner}_ps] < $hold_floor} {
        stage_failed "hold at $corner fell to [dict get $after hold_wns_${corner}_ps] ps"
    }
}
if {$markers > 0} {
    stage_failed "the route of the sized cells' nets left $markers router markers"
}
foreach check {max_slew_violations max_capacitance_violations} {
    if {[dict get $after $check] > [dict get $before $check]} {
        stage_failed "$check rose from [dict get $before $check] to [dict get $after $check]"
    }
}

set figures {}
foreach {name value} $before {
    lappend figures ${name}_before $value
}
foreach {name value} $swapped_after {
    lappend figures ${name}_swapped $value
}
lappend figures {*}$arrival_figures arrival_steps $trim_steps
lappend figures sized_cells $sized_cells sizing_restored $sizing_restored sizing_faster $sizing_faster routed_nets $routed_nets drc_markers $markers \
    slvt_to_lvt $lvt lvt_to_rvt $rvt restored_for_slew $slew_restored
timing_reports $dir/timing.rpt $repair_corners
write_summary $dir/summary.txt [concat [cell_figures] $after $figures]

finish_stage recover 1
