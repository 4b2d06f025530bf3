source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

# one corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold at the top
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni $view_corners} {
    stage_failed "VIEW_CORNER must be one of $view_corners"
}
set corner $::env(VIEW_CORNER)

read_corner_libraries [list $corner]
read_db $level_dir/final/final.odb

# the ports' driving cell would be counted into every arc of the view
set views_without_driver 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

set dir [stage_dir views]
if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $dir/${level}_$corner.lib

# at SS, each budgeted port's worst setup slack against its budget, and at FF
# its worst hold slack against its hold budget, with the mean clock arrival at
# the registers from which the budgets count: the budget view of the top's
# repair stages lengthens each port's arcs by its setup slack, and the top's
# port budget check places the budgets on that mean
if {$corner in {SS FF}} {
    set check [expr {$corner eq "SS" ? "max" : "min"}]
    set slacks [open $dir/port_slack_$corner.txt w]
    if {$corner eq "SS"} {
        puts $slacks "# port direction budget_ps slack_ps, worst setup at SS against the port's budget"
    } else {
        puts $slacks "# port direction hold_budget_ps slack_ps, worst hold at FF against the port's hold budget"
    }
    puts $slacks [format "mean_arrival_ps %.2f" [mean_clock_arrival clk]]
    if {$corner eq "SS"} {
        set sdc_file [open $constraints_dir/creq_chan.func.sdc]
        set sdc_text [read $sdc_file]
        close $sdc_file
        if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $sdc_text -> uncertainty]} {
            stage_failed "no setup uncertainty in the functional constraints"
        }
        puts $slacks [format "available_ps %.2f" [expr {[get_property [get_clocks clk] period] - $uncertainty}]]
    }
    foreach entry [port_budget_table] {
        lassign $entry direction patterns budget hold
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            stage_failed "no ports match the budget group {$patterns}"
        }
        foreach port $ports {
            if {$direction eq "in"} {
                set ends [find_timing_paths -from $port -path_delay $check]
            } else {
                set ends [find_timing_paths -to $port -path_delay $check]
            }
            if {![llength $ends]} {
                stage_failed "no timed path through port [get_full_name $port]"
            }
            puts $slacks [format "%s %s %s %.2f" [get_full_name $port] $direction \
                [expr {$corner eq "SS" ? $budget : $hold}] [get_property [lindex $ends 0] slack]]
        }
    }
    close $slacks
}
