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
        if {$worse || [worst_output $inst slack_max] < $::vt_recovery_slack || [worst_output $inst slew_max] > $slew_limit} {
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
set after [concat [timing_figures $repair_corners] [list leakage_nw [format %.1f [cell_leakage]]] [vt_counts]]

# no end may fall below where it stood or below the recovery slack, whichever
# is lower
set setup_floor [expr {min([dict get $before wns_ps], $vt_recovery_slack) - 0.05}]
if {[dict get $after wns_ps] < $setup_floor} {
    stage_failed "setup fell to [dict get $after wns_ps] ps from [dict get $before wns_ps]"
}
foreach corner $repair_corners {
    set hold_floor [expr {min([dict get $before hold_wns_${corner}_ps], $hold_margin)}]
    if {[dict get $after hold_wns_${corner}_ps] < $hold_floor} {
        stage_failed "hold at $corner fell to [dict get $after hold_wns_${corner}_ps] ps"
    }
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
lappend figures slvt_to_lvt $lvt lvt_to_rvt $rvt restored_for_slew $slew_restored
timing_reports $dir/timing.rpt $repair_corners
write_summary $dir/summary.txt [concat [cell_figures] $after $figures]

finish_stage recover 1
