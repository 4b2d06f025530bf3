# port budget check: each level's side of the paths through the partitions'
# budgeted ports (samples, symbols, cfg_, lck_ and rst_n), against the group
# budgets in the partition's functional constraints (design review DR-18)
#
# The budgets count from the partition's mean clock arrival at its
# registers, as its constraints set them (at_mean_arrival).
# Setup, at SS (PORT_CHECK=setup, the default):
# creq_top:  the top's side of every budgeted pin of every partition must not
#            exceed its group's budget: from the partition's mean arrival, as
#            the top clocks it, to the arrival at an input pin, or from an
#            output pin to the required time at the top's endpoint. The
#            partition's mean arrival is its clock pin's arrival at the top
#            plus the mean insertion that the partition's views run wrote.
# creq_chan: the partition's side of every budgeted port, the cycle after
#            uncertainty less the budget and less the port's worst slack,
#            must not exceed what the budget leaves of the cycle.
# Hold, at FF (PORT_CHECK=hold):
# creq_top:  the top's side must reach its group's hold budget: the earliest
#            arrival at an input pin after the partition's mean arrival, or at
#            an output pin, the partition's mean arrival less the earliest
#            arrival that the top's endpoint takes without a hold miss.
# creq_chan: what the partition needs of the top, its hold budget less the
#            port's worst hold slack, must not exceed the hold budget.

source [file join [file dirname [info script]] check_common.tcl]

set mode [env_or PORT_CHECK setup]
if {$mode ni {setup hold}} {
    cannot_run port-budgets-$level "PORT_CHECK must be setup or hold"
}
set corner_of [dict create setup SS hold FF]
set check_corner [dict get $corner_of $mode]
set name [expr {$mode eq "setup" ? "port-budgets-$level" : "port-hold-budgets-$level"}]
set database [check_database $name]
if {[catch {port_budget_table} entries]} {
    cannot_run $name $entries
}
set chan_sdc $constraints_dir/creq_chan.func.sdc
set file [open $chan_sdc]
set text [read $file]
close $file
if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $text -> uncertainty]} {
    cannot_run $name "no setup uncertainty in $chan_sdc"
}

# the entry of a pin or port name
proc entry_of {port} {
    set base [regsub {\[\d+\]$} $port ""]
    set found {}
    foreach entry $::entries {
        foreach pattern [lindex $entry 1] {
            if {[string match $pattern $port] || [string match $pattern $base]} {
                lappend found $entry
                break
            }
        }
    }
    if {[llength $found] > 1} {
        cannot_run $::name "port $port lies in [llength $found] budget groups"
    }
    return [lindex $found 0]
}

set parasitics [load_timing $name $database $check_corner func]
set period [get_property [get_clocks clk] period]
set available [expr {$period - $uncertainty}]

# worst side by group (the port's name without index)
set worst {}
set counted 0
# setup keeps the longest side of a group; hold keeps the shortest side at
# the top and, in the partition, the largest need
proc note_side {group direction budget side where} {
    incr ::counted
    set shorter [expr {$::mode eq "hold" && $::level eq "creq_top"}]
    if {![dict exists $::worst $group]} {
        dict set ::worst $group [list $direction $budget $side $where]
        return
    }
    set kept [lindex [dict get $::worst $group] 2]
    if {($shorter && $side < $kept) || (!$shorter && $side > $kept)} {
        dict set ::worst $group [list $direction $budget $side $where]
    }
}

# the worst path through a pin, and the pin's arrival on it
proc worst_through {pin {check max}} {
    set ends [find_timing_paths -through $pin -path_delay $check]
    if {![llength $ends]} {
        cannot_run $::name "no timed path through [get_full_name $pin]"
    }
    set end [lindex $ends 0]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            return [list [get_property $point arrival] [get_property $end slack]]
        }
    }
    cannot_run $::name "the path through [get_full_name $pin] does not list the pin"
}

if {$level eq "creq_top"} {
    set limit_of [expr {$mode eq "setup" ? "budget" : "hold budget, at least"}]
    # the partition's mean insertion, from its views run at SS
    set slack_file [file join [file dirname [lindex [partition_view] 1]] port_slack_$check_corner.txt]
    require_file $name $slack_file
    set file [open $slack_file]
    set slack_text [read $file]
    close $file
    if {![regexp {(?n)^mean_arrival_ps ([-\d.]+)$} $slack_text -> insertion]} {
        cannot_run $name "no mean_arrival_ps in $slack_file"
    }
    foreach partition {u_chan0 u_chan1 u_chan2 u_chan3} {
        set clock_pin [get_pins -quiet $partition/clk]
        set clock_arrival [expr {[llength $clock_pin] ? [get_property $clock_pin arrival_max_rise] : ""}]
        if {$clock_arrival eq ""} {
            cannot_run $name "no clock arrival at $partition/clk"
        }
        set mean [expr {$clock_arrival + $insertion}]
        set pins {}
        foreach pin [get_pins -quiet $partition/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {[entry_of $port] ne ""} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            cannot_run $name "no budgeted pins on $partition"
        }
        foreach pin $pins {
            set port [lindex [split [get_full_name $pin] /] end]
            lassign [entry_of $port] direction patterns budget hold
            if {($direction eq "in") != ([get_property $pin direction] eq "input")} {
                cannot_run $name "[get_full_name $pin] is not an ${direction}put"
            }
            if {$mode eq "setup"} {
                lassign [worst_through $pin] arrival slack
                if {$direction eq "in"} {
                    set side [expr {$arrival - $mean}]
                } else {
                    set side [expr {$mean + $available - ($arrival + $slack)}]
                }
            } else {
                set budget $hold
                lassign [worst_through $pin min] arrival slack
                if {$direction eq "in"} {
                    set side [expr {$arrival - $mean}]
                } else {
                    set side [expr {$mean - $arrival + $slack}]
                }
            }
            note_side [regsub {\[\d+\]$} $port ""] $direction $budget $side [get_full_name $pin]
        }
    }
} else {
    set limit_of [expr {$mode eq "setup" ? "cycle after uncertainty less budget" : "hold budget"}]
    set ports [get_ports -quiet [concat {*}[lmap entry $entries {lindex $entry 1}]]]
    if {![llength $ports]} {
        cannot_run $name "no budgeted ports"
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        lassign [entry_of $port_name] direction patterns budget hold
        set check [expr {$mode eq "setup" ? "max" : "min"}]
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $port -path_delay $check]
        } else {
            set ends [find_timing_paths -to $port -path_delay $check]
        }
        if {![llength $ends]} {
            cannot_run $name "no timed path through $port_name"
        }
        set slack [get_property [lindex $ends 0] slack]
        if {$mode eq "setup"} {
            set side [expr {$available - $budget - $slack}]
        } else {
            set budget $hold
            set side [expr {$hold - $slack}]
        }
        note_side [regsub {\[\d+\]$} $port_name ""] $direction $budget $side $port_name
    }
}

set report [open $check_dir/port_[expr {$mode eq "setup" ? "" : "hold_"}]budgets_$level.rpt w]
puts $report "$level's side of the budgeted paths for $mode at $check_corner in [file tail $database], $parasitics"
puts $report "limit: $limit_of; cycle after uncertainty [format %.1f $available] ps; $counted pins"
puts $report [format "%-11s %-3s %6s %6s %6s %7s  %s" group dir budget limit side margin "worst pin"]
set failed {}
set least ""
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] direction budget side where
    if {$mode eq "hold"} {
        set limit $budget
        set margin [expr {$level eq "creq_top" ? $side - $limit : $limit - $side}]
    } else {
        set limit [expr {$level eq "creq_top" ? $budget : $available - $budget}]
        set margin [expr {$limit - $side}]
    }
    puts $report [format "%-11s %-3s %6.0f %6.1f %6.1f %7.1f  %s" $group $direction $budget $limit $side $margin $where]
    if {$margin < 0} {
        set relation [expr {$mode eq "hold" && $level eq "creq_top" ? "short of" : "over"}]
        lappend failed "$group [format %.1f $side] ps $relation [format %.1f $limit]"
    }
    if {$least eq "" || $margin < [lindex $least 1]} {
        set least [list $group $margin]
    }
}
close $report
if {[llength $failed]} {
    verdict $name 0 "[llength $failed] of [dict size $worst] groups miss their limit: [join $failed {, }]"
}
verdict $name 1 "[dict size $worst] groups within their limits, least margin [format %.1f [lindex $least 1]] ps ([lindex $least 0])"
