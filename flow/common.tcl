set level $::env(LEVEL)
set hold_margin $hold_margins($level)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "$build_dir/grade"}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set level_dir $build_dir/$level

set_thread_count $threads

proc stage_dir {stage} {
    set dir $::level_dir/$stage
    file mkdir $dir
    return $dir
}

proc stage_failed {message} {
    puts "STAGE FAILED: $message"
    exit 1
}

# the partition's port budgets by group, as its functional constraints set
# them: a list of direction (in or out), port patterns, budget and hold
# budget in ps
proc port_budget_table {} {
    set sdc $::constraints_dir/creq_chan.func.sdc
    if {![file exists $sdc]} {
        error "no constraints at $sdc"
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    # the table runs from its opening line to the first closing brace in column 0
    if {![regexp {\nset port_budgets \{(.*?)\n\}} $text -> table]} {
        error "no port_budgets table in $sdc"
    }
    if {[catch {llength $table} count] || $count == 0 || $count % 4} {
        error "port_budgets in $sdc is not a list of direction, ports, budget and hold budget"
    }
    set entries {}
    foreach {direction patterns budget hold} $table {
        if {$direction ni {in out} || ![string is double -strict $budget] || ![string is double -strict $hold]
            || ![llength $patterns]} {
            error "unreadable port_budgets entry: $direction {$patterns} $budget $hold"
        }
        lappend entries [list $direction $patterns $budget $hold]
    }
    return $entries
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu_per_um * $dbu_per_um)}]
}

# graded views
if {![file exists $grade_dir/grade.tcl]} {
    stage_failed "no graded views in $grade_dir"
}
source $grade_dir/grade.tcl

proc liberty_files {{corner ""}} {
    if {$corner eq ""} {
        set corner $::corner
    }
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files {*}[set ::grade_libs_${corner}_$vt]
    }
    foreach lib $::grade_macro_libs {
        if {[file rootname [file tail $lib]] in $::macro_masters} {
            lappend files $lib
        }
    }
    foreach file $files {
        if {![file exists $file]} {
            stage_failed "graded view $file is missing"
        }
    }
    return $files
}

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::kit_dir/lef/$macro.lef
    }
    if {$::level eq "creq_top"} {
        read_lef $::build_dir/creq_chan/views/creq_chan.lef
    }
    foreach lib [liberty_files] {
        read_liberty $lib
    }
    if {$::level eq "creq_top"} {
        read_liberty [partition_view_lib $::corner]
    }
}

# the routed partition's timing view of a corner; the repair stages of the top
# set partition_budget_view and read the budget views, in which the arcs of
# each pin with a port budget give that budget at SS and at least the hold
# budget at FF, so that the top's side of each such path is held to the
# partition's budgets (DR-18)
set partition_budget_view 0
proc partition_view_lib {corner} {
    if {$::partition_budget_view && $corner in {SS FF}} {
        set view $::build_dir/creq_chan/views/budget/creq_chan_$corner.lib
    } else {
        set view $::build_dir/creq_chan/views/creq_chan_$corner.lib
    }
    if {![file exists $view]} {
        stage_failed "no timing view of the routed partition at $view"
    }
    return $view
}

# several corners in one session, each with its own graded views
proc read_corner_libraries {corners} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::kit_dir/lef/$macro.lef
    }
    if {$::level eq "creq_top"} {
        read_lef $::build_dir/creq_chan/views/creq_chan.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
        if {$::level eq "creq_top"} {
            read_liberty -corner $corner [partition_view_lib $corner]
        }
    }
}

proc set_tracks {} {
    foreach {layer x_offset x_pitch y_offset y_pitch} $::tracks {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    lassign $::m2_x_track x_offset x_pitch
    foreach y_offset $::m2_track_offsets {
        make_tracks M2 -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch 0.27
    }
}

# constraints
proc read_constraints {mode} {
    set sdc $::constraints_dir/$::level.$mode.sdc
    if {![file exists $sdc]} {
        stage_failed "no constraints at $sdc"
    }
    tee -variable log -quiet [list read_sdc $sdc]
    puts $log
    set unmatched {}
    foreach line [split $log \n] {
        if {[regexp {WARNING STA-\d+.*(not found|is empty|does nothing|matches nothing|no objects)} $line]} {
            lappend unmatched $line
        }
    }
    if {$unmatched ne {}} {
        stage_failed "[llength $unmatched] constraints in $sdc match nothing"
    }
}

# after the tree, port budgets count from its mean arrival; scan_en is left
# free in the layout, so that its tree is repaired for slew and the shift
# paths for hold, and sign-off holds it in each mode
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $::scan_enable]
    if {$::level eq "creq_top"} {
        # scan_en runs from the south edge to the north block, over 350 um,
        # and holds still in both modes at sign-off, so the layout repairs its
        # slew and the shift paths' hold but not its own setup
        set_false_path -setup -from [get_ports $::scan_enable]
        # scan_mode takes the same way to the reset synchronizers, and its
        # repeaters went unrepaired while the layout held it constant, so the
        # first sign-off of the run read 108 ps of slew on them
        unset_case_analysis [get_ports $::scan_mode]
        set_false_path -setup -from [get_ports $::scan_mode]
        # flat timing counts the top's own clk chain output from the mean
        # arrival of every register, the partitions' too, and read it 49 ps
        # worse than the top alone (-29.0 ps on top flow run 75), so the
        # layout holds that port 60 ps tighter than its constraint
        set_output_delay {*}[at_mean_arrival clk] -max [expr {$::scan_out_budget + $::flat_scan_out_allowance}] \
            [get_ports "scan_out\\\[$::scan_first_port(creq_top)\\\]"]
    }
}

# the layout tool's own commands, from the tool layer
proc read_tool_hooks {} {
    if {![info exists ::env(PNR_HOOKS)] || ![file exists $::env(PNR_HOOKS)]} {
        stage_failed "PNR_HOOKS names no file of the tool's own commands: include tools/tools.mk"
    }
    source $::env(PNR_HOOKS)
}

# the frozen outline of a level, checked against its margins
proc frozen_outline {} {
    lassign $::frozen_core($::level) core_width core_height
    lassign $::frozen_die($::level) die_width die_height
    lassign $::core_margin margin_x margin_y
    if {abs($die_width - $core_width - 2 * $margin_x) > 1e-6 || abs($die_height - $core_height - 2 * $margin_y) > 1e-6} {
        stage_failed "frozen die $die_width x $die_height um does not hold the core $core_width x $core_height um with margins $margin_x, $margin_y"
    }
    return [list $core_width $core_height $die_width $die_height]
}

# scan chains and clock domains
proc takes_other_clock {flop domain_of} {
    foreach source [get_fanin -to [sta::db_to_sta_pin [$flop findITerm D]] -flat -startpoints_only -only_cells] {
        set source_flop [sta::sta_to_db_inst $source]
        if {[dict exists $domain_of $source_flop] && [dict get $domain_of $source_flop] ne [dict get $domain_of $flop]} {
            return 1
        }
    }
    return 0
}

# a synchronizer's first stage (a flop that takes another clock's data and
# feeds one flop alone) is followed by its own second stage, and no chain
# ends on a flop that takes another clock's data
proc keep_crossings_inside {order domain_of} {
    set crossing {}
    set paired {}
    foreach flop $order {
        if {![takes_other_clock $flop $domain_of]} {
            continue
        }
        lappend crossing $flop
        set second {}
        foreach end [get_fanout -from [sta::db_to_sta_pin [$flop findITerm QN]] -flat -endpoints_only -only_cells] {
            set inst [sta::sta_to_db_inst $end]
            if {$inst ne "NULL" && $inst in $order && $inst ne $flop} {
                lappend second $inst
            }
        }
        set second [lsort -unique $second]
        if {[llength $second] != 1 || [dict get $domain_of $second] ne [dict get $domain_of $flop]} {
            continue
        }
        lappend paired $second
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {[lindex $order $last] ni $crossing && [lindex $order $last] ni $paired} {
            break
        }
    }
    if {$last < 0} {
        stage_failed "every flop of a chain takes another clock's data"
    }
    if {$last < [llength $order] - 1} {
        set flop [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $flop]]
    }
    return $order
}

# at the top, buffers keep a site free on each side: without it, repair
# packed the mouth of the east channel to 95% and left the router 2,400 faults
proc pad_top_buffers {} {
    set masters [lsort -unique [lmap cell [get_lib_cells */BUF*] {get_name $cell}]]
    set_placement_padding -masters $masters -left 1 -right 1
}

# nets of the clock trees that drive buffers, gates and partitions alone
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    set done {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    while {$pending ne {}} {
        set pending [lassign $pending net]
        if {[dict exists $done [$net getName]]} {
            continue
        }
        dict set done [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [$master getName] ni $::macro_masters} {
                continue
            }
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                incr sinks
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {!$sinks} {
            lappend trunks $net
        }
    }
    return $trunks
}

# once port delays count from a register's clock pin, the timer lists input
# ports that drive nothing (unused bus inputs at the top); those are left out
proc check_constrained {} {
    tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints}
    set at [string first "unconstrained endpoint" $log]
    if {$at < 0} {
        return
    }
    set open {}
    foreach name [lrange [split [string range $log $at end] \n] 1 end] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            continue
        }
        lappend open $name
    }
    if {$open ne {}} {
        puts $log
        stage_failed "[llength $open] unconstrained endpoints"
    }
}

# supplies
proc connect_supplies {} {
    clear_global_connect
    add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
    add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
    global_connect
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$open ne {}} {
        puts "unconnected supply pins: [lrange $open 0 19]"
        stage_failed "[llength $open] supply pins are not on a supply net"
    }
}

# macros
proc block_instances {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    return $blocks
}

proc find_macro {master_name} {
    set found {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc one_macro {master_name} {
    set found [find_macro $master_name]
    if {[llength $found] != 1} {
        stage_failed "expected one $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set errors {}
    set blocks [block_instances]
    foreach inst $blocks {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend errors "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend errors "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend errors "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $blocks]} {incr i} {
        set a [[lindex $blocks $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
            set b [[lindex $blocks $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
            }
        }
    }
    if {$errors ne {}} {
        puts [join $errors \n]
        stage_failed "[llength $errors] illegal macro placements"
    }
}

# spare cells keep the cell and place that the spare step gave them
proc check_spares {stage} {
    if {$stage in {floorplan scan pdn spares}} {
        return
    }
    set path $::level_dir/spares/spares.txt
    if {![file exists $path]} {
        stage_failed "no spare cell list at $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    set block [ord::get_db_block]
    set changed {}
    foreach line $lines {
        lassign $line cluster name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
            continue
        }
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master} {
            lappend changed "$name resized to [[$inst getMaster] getName]"
        } elseif {[$inst getPlacementStatus] ne "FIRM" || $at_x != [dbu $x] || $at_y != [dbu $y]} {
            lappend changed "$name moved or unfixed"
        }
    }
    if {$changed ne {}} {
        stage_failed "[llength $changed] of [llength $lines] spare cells changed: [lrange $changed 0 9]"
    }
}

# end of every stage
proc finish_stage {stage {write_def 0}} {
    check_constrained
    check_macros
    check_supplies
    check_spares $stage
    set dir [stage_dir $stage]
    write_db $dir/$stage.odb
    if {$write_def} {
        write_def $dir/$stage.def
    }
}

# floorplan steps shared by both levels
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc scan_twin {master} {
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        return ""
    }
    set index [lsearch -exact $::scan_swap $base]
    if {$index < 0 || $index % 2} {
        return ""
    }
    return [[ord::get_db] findMaster [lindex $::scan_swap [expr {$index + 1}]]_$suffix]
}

proc snap_down {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
}

proc place_row_taps {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::tap_master]
    set tap_width [$master getWidth]
    set step [dbu $::tap_step]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set first [$box xMin]
        set last [expr {[$box xMax] - $tap_width}]
        if {$last < $first} {
            odb::dbRow_destroy $row
            continue
        }
        set gaps [expr {max(1, int(ceil(double($last - $first) / $step)))}]
        set placed {}
        for {set k 0} {$k <= $gaps} {incr k} {
            set x [expr {$first + $site_width * round(double($last - $first) * $k / $gaps / $site_width)}]
            if {$x in $placed} {
                continue
            }
            lappend placed $x
            set tap [odb::dbInst_create $block $master TAP_[incr count]]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus LOCKED
        }
    }
    puts "placed $count taps"
}

proc hold_room {macro} {
    set block [ord::get_db_block]
    set buffer_area [master_area [[ord::get_db] findMaster $::hold_buffer]]
    set inputs 0
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set constant 0
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {!$constant} {
            incr inputs
        }
    }
    set box [$macro getBBox]
    set face [um [expr {[$box yMax] - [$box yMin]}]]
    set depth [expr {$inputs * $::hold_buffers_per_input * $buffer_area / ($face * $::hold_room_density)}]
    set core [$block getCoreArea]
    set halo [dbu $::macro_halo]
    if {[$macro getOrient] in {R0 MX}} {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {max([$core xMin], $x2 - [dbu $depth])}]
    } else {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {min([$core xMax], $x1 + [dbu $depth])}]
    }
    set region [list [um $x1] [um [$box yMin]] [um $x2] [um [$box yMax]]]
    create_blockage -region $region -soft
    puts [format "%s: %d inputs, hold room %.2f um deep at %s" [$macro getName] $inputs $depth $region]
}

proc edge_span {edge lower upper} {
    return [format "%s:%.3f-%.3f" $edge $lower $upper]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc check_port_groups {} {
    array set edges $::port_edges($::level)
    set grouped {}
    foreach edge {west east north south} {
        lappend grouped {*}[ports_matching $edges($edge)]
    }
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
            lappend loose [$bterm getName]
        }
    }
    if {$loose ne {}} {
        stage_failed "ports in no edge group: $loose"
    }
    if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
        stage_failed "ports in more than one edge group"
    }
}

# power grid
proc check_grid {pin_layer} {
    set block [ord::get_db_block]
    foreach net_name [list $::power_net $::ground_net] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            stage_failed "no $net_name net"
        }
        tee -variable log -quiet [list check_power_grid -net $net_name -error_file $::level_dir/pdn/$net_name.grid.rpt]
        puts $log
        if {[regexp -nocase {unconnected|not connected|error} $log]} {
            stage_failed "$net_name grid has unconnected parts"
        }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $pin_layer} {
                        incr pins
                    }
                }
            }
        }
        if {$pins == 0} {
            stage_failed "$net_name has no pins on $pin_layer"
        }
        puts "$net_name: $pins pin shapes on $pin_layer"
    }
}

# hold repair, the only step that may use the delay cells
# a faster flavour of the same cell, which has the same size and pins
proc faster_master {master} {
    set name [$master getName]
    foreach {from to} {_R _L _L _SL} {
        if {[regsub "${from}\$" $name $to faster_name]} {
            set faster [[ord::get_db] findMaster $faster_name]
            if {$faster ne "NULL" && [$faster getWidth] == [$master getWidth] && [$faster getHeight] == [$master getHeight]} {
                return $faster
            }
        }
    }
    return ""
}

# clock arrival
# the top's registers wait behind a chain of buffers at the root of their
# tree, and a faster or slower flavour of one of them, which keeps its wires,
# moves every register's arrival by a few picoseconds
proc root_waits {clock} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set chain {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_wait_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[regsub "${from}\$" $name $to slower_name]} {
            set slower [[ord::get_db] findMaster $slower_name]
            if {$slower ne "NULL" && [$slower getWidth] == [$master getWidth]} {
                return $slower
            }
        }
    }
    return ""
}

proc arrival_errors {clock targets} {
    set errors {}
    foreach corner $::repair_corners {
        dict set errors $corner [expr {[mean_clock_arrival $clock $corner] - [dict get $targets $corner]}]
    }
    return $errors
}

proc worst_error {errors} {
    return [tcl::mathfunc::max {*}[lmap value [dict values $errors] {expr {abs($value)}}]]
}

# a buffer in the first levels below the chain, or below the clock port where
# no chain waits, moves only the registers behind it, so its steps are finer
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]]
            && ![string match clkbuf_trunk_* [$load getName]] && ![string match clkbuf_wait_* [$load getName]]} {
            lappend loads $load
        }
    }
    return $loads
}

proc upper_tree {clock chain levels} {
    set found $chain
    if {$chain eq {}} {
        set front [clock_loads [[[ord::get_db_block] findBTerm $clock] getNet]]
        lappend found {*}$front
    } else {
        set front [list [lindex $chain end]]
    }
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $front {
            lappend next {*}[clock_loads [[$inst findITerm Y] getNet]]
        }
        lappend found {*}$next
        set front $next
    }
    return $found
}

# the next smaller and larger clock buffer of the same flavour, for steps on
# global routes, where the cells are legalized and routed afterwards
proc clock_buffer_sizes {master} {
    if {![regexp {^(.*)_(R|L|SL)$} [$master getName] -> base flavour]} {
        return {}
    }
    set sizes [lmap name $::clock_buffers {regsub {_R$} $name ""}]
    set index [lsearch -exact $sizes $base]
    if {$index < 0} {
        return {}
    }
    set found {}
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$other >= 0 && $other < [llength $sizes]} {
            set candidate [[ord::get_db] findMaster [lindex $sizes $other]_$flavour]
            if {$candidate ne "NULL"} {
                lappend found $candidate
            }
        }
    }
    return $found
}

# the spread of a clock's registers at a corner, from the earliest arrival to
# the latest, each the mean of its early and late arrival
proc clock_spread {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        tee -variable text -quiet [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
        if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    if {$arrivals eq {}} {
        stage_failed "no register arrivals of $clock at $corner"
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# the spread that a clock's trim may reach at each corner: its limit in the
# settings, or the spread that the tree left where that is wider
proc spread_limits {clock} {
    set limits {}
    if {![info exists ::clock_trim_spread($::level)] || ![dict exists $::clock_trim_spread($::level) $clock]} {
        return $limits
    }
    foreach corner $::repair_corners {
        set spread [clock_spread $clock $corner]
        dict set limits $corner [expr {max([dict get $::clock_trim_spread($::level) $clock], $spread)}]
        puts [format "arrival: %s's registers %.1f ps apart at %s before the trim" $clock $spread $corner]
    }
    return $limits
}

proc spread_within {clock limits} {
    dict for {corner limit} $limits {
        if {[clock_spread $clock $corner] > $limit} {
            return 0
        }
    }
    return 1
}

# one step at a time, the one that leaves the least error at the worse
# corner, until no step lessens it; a step that puts a pin over its slew or
# load limit, or the clock's registers over their spread limit, is not taken.
# On the routed layout a step is a flavour, which keeps the cell's outline and
# wires; on global routes it may be a size too
proc trim_arrival {clock targets {sizes 0}} {
    set chain [upper_tree $clock [root_waits $clock] 2]
    if {$chain eq {}} {
        stage_failed "no buffers at the root of the $clock registers' tree"
    }
    set errors [arrival_errors $clock $targets]
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]
    set spread_limits [spread_limits $clock]
    set steps 0
    while {$steps < 4 * [llength $chain]} {
        set best ""
        set best_error [expr {[worst_error $errors] - 0.05}]
        foreach inst $chain {
            set master [$inst getMaster]
            set others [list [faster_master $master] [slower_master $master]]
            if {$sizes} {
                lappend others {*}[clock_buffer_sizes $master]
            }
            foreach other $others {
                if {$other eq ""} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
                set trial [arrival_errors $clock $targets]
                set clean [expr {[sta::max_slew_violation_count] <= $slew_misses
                    && [sta::max_capacitance_violation_count] <= $load_misses}]
                if {$clean && [worst_error $trial] < $best_error} {
                    set clean [spread_within $clock $spread_limits]
                }
                replace_cell [get_cells [$inst getName]] [get_lib_cells */[$master getName]]
                if {$clean && [worst_error $trial] < $best_error} {
                    set best [list $inst $other]
                    set best_error [worst_error $trial]
                    set best_errors $trial
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst other
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
        set errors $best_errors
        incr steps
        puts "arrival: [$inst getName] takes [$other getName], $clock's mean [join [lmap {corner value} $errors {format "%s %+.1f" $corner $value}] {, }] ps from its aim"
    }
    return [list $steps $errors]
}

# every clock that the settings give a reference arrival; the routed layout
# must reach it within the tolerance, with flavour steps alone. On global
# routes the steps take sizes as well and aim the estimate later than the
# reference by the estimate's bias, since the routed clock comes out earlier
# than its estimate and only a faster flavour is left to a tree of the
# slowest one; the figures are the errors from the reference
proc trim_arrivals {{routed 1}} {
    set steps 0
    set figures {}
    if {![info exists ::clock_reference_arrival($::level)]} {
        return [list $steps $figures]
    }
    foreach {clock targets} $::clock_reference_arrival($::level) {
        set aims $targets
        if {!$routed} {
            if {![info exists ::clock_estimate_bias($::level)]
                || ![dict exists $::clock_estimate_bias($::level) $clock]} {
                stage_failed "no estimate bias for the reference arrival of $clock at $::level"
            }
            dict for {corner bias} [dict get $::clock_estimate_bias($::level) $clock] {
                dict set aims $corner [expr {[dict get $targets $corner] + $bias}]
            }
        }
        lassign [trim_arrival $clock $aims [expr {!$routed}]] count errors
        incr steps $count
        dict for {corner value} $errors {
            set error [expr {$value + [dict get $aims $corner] - [dict get $targets $corner]}]
            lappend figures ${clock}_arrival_${corner}_ps [format %+.1f $error]
        }
        # a routed clock off its reference breaks the drop-in, not the layout:
        # the drop-in check reports it, and the chip's tree is balanced again
        if {$routed && [worst_error $errors] > $::arrival_tolerance} {
            puts "arrival: $clock's mean arrival is [format %.1f [worst_error $errors]] ps from its reference after $count steps\
                ([join [lmap {corner value} $errors {format "%s %+.1f" $corner $value}] {, }] ps), beyond the drop-in tolerance"
        }
    }
    return [list $steps $figures]
}

# a pin's clock arrival at a corner, the mean of its early and late arrival
proc clock_pin_arrival {name corner} {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $name]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
        stage_failed "no arrival at $name"
    }
    return [expr {($early + $late) / 2}]
}

# a partition's registers see its pin's arrival plus the clock tree path of
# its timing view
proc view_insertion {corner} {
    set file [open $::build_dir/creq_chan/views/creq_chan_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+)}]
        if {![regexp $pattern $text -> value]} {
            stage_failed "no ${kind}_clock_tree_path in the $corner view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# the partitions' registers against the top's, by corner: each partition's
# clock pin plus its view's insertion, less the mean arrival at the top's
# registers, averaged over the partitions
proc partition_offsets_mean {corners} {
    set partitions [find_macro creq_chan]
    if {![llength $partitions]} {
        stage_failed "no partition to balance"
    }
    set means {}
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        set insertion [view_insertion $corner]
        set sum 0.0
        foreach inst $partitions {
            set sum [expr {$sum + [clock_pin_arrival [$inst getName]/clk $corner] + $insertion - $mean}]
        }
        dict set means $corner [expr {$sum / [llength $partitions]}]
    }
    return $means
}

# the trunk follows a trim of the top's registers: the partitions' mean
# offsets are brought back to what the tree left, by flavour and size steps of
# the trunk's buffers on global routes, one at a time, the one that leaves the
# least error at the worse corner, until no step lessens it
proc trim_trunk {targets} {
    set trunk {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_trunk_* [$inst getName]]} {
            lappend trunk $inst
        }
    }
    if {$trunk eq {}} {
        stage_failed "no trunk buffers to trim"
    }
    set corners [dict keys $targets]
    set errors {}
    dict for {corner value} [partition_offsets_mean $corners] {
        dict set errors $corner [expr {$value - [dict get $targets $corner]}]
    }
    set slew_misses [sta::max_slew_violation_count]
    set load_misses [sta::max_capacitance_violation_count]
    set steps 0
    while {$steps < 2 * [llength $trunk]} {
        set best ""
        set best_error [expr {[worst_error $errors] - 0.05}]
        foreach inst $trunk {
            set master [$inst getMaster]
            foreach other [concat [list [faster_master $master] [slower_master $master]] [clock_buffer_sizes $master]] {
                if {$other eq ""} {
                    continue
                }
                replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
                set trial {}
                dict for {corner value} [partition_offsets_mean $corners] {
                    dict set trial $corner [expr {$value - [dict get $targets $corner]}]
                }
                set clean [expr {[sta::max_slew_violation_count] <= $slew_misses
                    && [sta::max_capacitance_violation_count] <= $load_misses}]
                replace_cell [get_cells [$inst getName]] [get_lib_cells */[$master getName]]
                if {$clean && [worst_error $trial] < $best_error} {
                    set best [list $inst $other]
                    set best_error [worst_error $trial]
                    set best_errors $trial
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst other
        replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
        set errors $best_errors
        incr steps
        puts "trunk: [$inst getName] takes [$other getName], the partitions' mean offset [join [lmap {corner value} $errors {format "%s %+.1f" $corner $value}] {, }] ps from the tree's"
    }
    return [list $steps $errors]
}

proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells $::hold_cells]
}

# figures of the stages after placement
proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set taps 0
    set fill 0
    set slvt 0
    set flops 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
            continue
        }
        switch [$master getType] {
            CORE_SPACER {
                incr fill
                continue
            }
            CORE_WELLTAP {
                incr taps
                set cell_area [expr {$cell_area + [master_area $master]}]
                continue
            }
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[$master isSequential]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
    return [list \
        cells $cells sequential $flops taps $taps fill $fill \
        slvt_share [format %.3f [expr {double($slvt) / $cells}]] \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]]
}

# setup at the first corner, hold at every corner
proc timing_figures {corners} {
    set setup [lindex $corners 0]
    set figures [list \
        wns_ps [format %.1f [worst_slack -max -corner $setup]] \
        tns_ps [format %.1f [total_negative_slack -max -corner $setup]]]
    foreach corner $corners {
        lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
        lappend figures hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]
    }
    lappend figures \
        max_slew_violations [sta::max_slew_violation_count] \
        max_capacitance_violations [sta::max_capacitance_violation_count] \
        max_fanout_violations [sta::max_fanout_violation_count]
    return $figures
}

proc router_markers {log} {
    set markers ""
    foreach line [split $log \n] {
        regexp {Number of violations = (\d+)} $line -> markers
    }
    if {$markers eq ""} {
        stage_failed "no violation count in the detailed route's log"
    }
    return $markers
}

proc write_summary {path figures} {
    set lines {}
    foreach {name value} $figures {
        lappend lines "$name $value"
    }
    puts [join $lines \n]
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

proc timing_reports {file corners} {
    set setup [lindex $corners 0]
    tee -file $file -quiet [list report_checks -path_delay max -corner $setup -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    foreach corner $corners {
        tee -file $file -append -quiet [list report_checks -path_delay min -corner $corner -group_path_count 5 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
    tee -file $file -append -quiet {report_clock_skew -digits 1}
    tee -file $file -append -quiet {report_clock_latency -digits 1}
}

proc read_summary {path} {
    if {![file exists $path]} {
        stage_failed "no summary at $path"
    }
    set file [open $path]
    set figures [string map {\n " "} [read -nonewline $file]]
    close $file
    return $figures
}
