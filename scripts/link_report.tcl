source [file join [file dirname [info script]] check_common.tcl]

set name link-report
set database [check_database $name]
if {$level ne "creq_top"} {
    cannot_run $name "the link buses run at the top, not in $level"
}
set parasitics [load_timing $name $database SS func]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the uncertainty that the partition's budgets leave out of the cycle
set sdc [open $constraints_dir/creq_chan.func.sdc]
set text [read $sdc]
close $sdc
if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $text -> uncertainty]} {
    cannot_run $name "no setup uncertainty in creq_chan.func.sdc"
}
set period [get_property [get_clocks clk] period]
set mean [mean_clock_arrival clk]

# routed wire of a net by layer, in um
proc layer_lengths {net} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($::dbu)}]
                set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
                dict set lengths $layer [expr {$sum + $length}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $lengths
}

# the top's side of a link path: from the registers' mean clock arrival to an
# input pin, and from an output pin to the top's register with its setup
proc top_side {pin} {
    set ends [find_timing_paths -through $pin -path_delay max]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
        }
    }
    if {![info exists arrival]} {
        return ""
    }
    if {[get_property $pin direction] eq "input"} {
        return [expr {$arrival - $::mean}]
    }
    return [expr {$::mean + $::period - $::uncertainty - ($arrival + [get_property $end slack])}]
}

set layers [lmap layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set report [open $check_dir/link_report.rpt w]
puts $report "link nets of each partition (cfg_, lck_ and rst_n, through their buffers) in [file tail $database], $parasitics"
puts $report "top's side at SS from the top's own mean clock arrival, the worst pin of each partition (make check-port-budgets counts from each partition's mean arrival, as its budgets do); routed wire in um"
puts $report [format "%-8s %5s %9s %8s %8s %8s %8s  %s" partition nets repeaters wire_um slack_ps in_ps out_ps [join $layers " "]]
foreach partition {u_chan0 u_chan1 u_chan2 u_chan3} {
    if {[$block findInst $partition] eq "NULL"} {
        cannot_run $name "no instance $partition"
    }
    set nets [link_nets $partition]
    set by_layer {}
    set repeaters {}
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {[$net getWire] eq "NULL"} {
            cannot_run $name "link net $net_name of $partition has no wires"
        }
        dict for {layer length} [layer_lengths $net] {
            set sum [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
            dict set by_layer $layer [expr {$sum + $length}]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                dict set repeaters [[$iterm getInst] getName] 1
            }
        }
    }
    set pins [get_pins [lmap pattern $link_pins {string cat $partition / $pattern}]]
    set slack [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
    set worst_in 0.0
    set worst_out 0.0
    foreach pin $pins {
        set side [top_side $pin]
        if {$side eq ""} {
            cannot_run $name "no timed path through [get_full_name $pin]"
        }
        if {[get_property $pin direction] eq "input"} {
            set worst_in [expr {max($worst_in, $side)}]
        } else {
            set worst_out [expr {max($worst_out, $side)}]
        }
    }
    set total 0.0
    set columns {}
    foreach layer $layers {
        set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
        set total [expr {$total + $length}]
        lappend columns [format %.0f $length]
    }
    puts $report [format "%-8s %5d %9d %8.0f %8.1f %8.0f %8.0f  %s" $partition [llength $nets] [dict size $repeaters] \
        $total $slack $worst_in $worst_out [join $columns " "]]
}
close $report
puts "REPORT $name: written to $check_dir/link_report.rpt"
