source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
# the top repairs its side of the link paths against the partition's budgets
set partition_budget_view 1

read_libraries
read_db $level_dir/spares/spares.odb
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir place]
read_tool_hooks
plain_setup_prices

# wire estimates
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer [lindex [set grade_clock_trunk_layers_$level] 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level)

# first placement, for the order of the scan chains
global_placement -density $place_density

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of flops in bands, snaking, so that neighbours in a chain stay close
proc snake {flops upward} {
    set band [dbu 2.16]
    set bands {}
    foreach flop $flops {
        lassign [centre $flop] x y
        dict lappend bands [expr {$y / $band}] [list $x $flop]
    }
    set rows [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set rows [lreverse $rows]
    }
    set result {}
    set forward 1
    foreach row $rows {
        set entries [lsort -integer -index 0 [dict get $bands $row]]
        if {!$forward} {
            set entries [lreverse $entries]
        }
        set forward [expr {!$forward}]
        foreach entry $entries {
            lappend result [lindex $entry 1]
        }
    }
    return $result
}

# a chain runs north on one side of its flops and back south on the other
proc chain_order {flops start_x} {
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    set middle [lindex [lindex $by_x $half] 0]
    if {$start_x <= $middle} {
        return [concat [snake $west 1] [snake $east 0]]
    }
    return [concat [snake $east 1] [snake $west 0]]
}

proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
    odb::dbNet_destroy $net
}

proc stitch {order port} {
    set block [ord::get_db_block]
    set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
    set previous $scan_in
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop QN]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL"} {
        remove_dead_driver $old
    }
}

# scan chains by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domains {}
foreach clock [all_clocks] {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set members [sta::sta_to_db_inst $cell] 1
    }
    foreach flop $flops {
        if {[dict exists $members $flop]} {
            dict lappend domains [get_name $clock] $flop
        }
    }
}
set domain_of {}
dict for {clock members} $domains {
    foreach flop $members {
        if {[dict exists $domain_of $flop]} {
            stage_failed "[$flop getName] is clocked by two clocks"
        }
        dict set domain_of $flop $clock
    }
}
if {[dict size $domain_of] != [llength $flops]} {
    stage_failed "[expr {[llength $flops] - [dict size $domain_of]}] scan flops have no clock"
}

set chains {}
if {$level eq "creq_chan"} {
    set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
    set count $scan_chains($level)
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $by_x] / $count}]
        set last [expr {($chain + 1) * [llength $by_x] / $count - 1}]
        lappend chains [expr {$scan_first_port($level) + $chain}] \
            [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    }
} else {
    set port $scan_first_port($level)
    foreach clock {clk hclk} {
        if {![dict exists $domains $clock]} {
            stage_failed "no scan flops on $clock"
        }
        lappend chains $port [dict get $domains $clock]
        incr port
    }
    if {[dict size $domains] != 2} {
        stage_failed "scan flops on clocks [dict keys $domains]"
    }
}

foreach {port members} $chains {
    set pin [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set order [chain_order $members [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[llength [dict keys $domains]] > 1} {
        set order [keep_crossings_inside $order $domain_of]
    }
    stitch $order $port
    puts "chain scan_in\[$port\] to scan_out\[$port\]: [llength $order] flops"
}

# timing-driven placement and repair
# the placer keeps none of its own repairs, which put about 14,000 inverters
# and buffers into the partition; one repair after it stays near the
# synthesized netlist, and keeps the logic as synthesized for equivalence
global_placement -timing_driven -density $place_density -skip_initial_place -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
# sizing alone, at both levels: the buffering pass put 2,517 buffers on the
# top's link buses, whose wires it cannot yet price, and 6,818 buffers into a
# partition with spare cells for one endpoint that sizing left 3.7 ps short;
# what sizing leaves is repaired once the tree is built
repair_timing -setup -skip_pin_swap -sequence {size vt_swap}
connect_supplies
detailed_placement
improve_placement
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
tee -file $dir/timing.rpt -quiet {report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $dir/timing.rpt -append {report_worst_slack -max -digits 1}
tee -file $dir/timing.rpt -append {report_tns -digits 1}
tee -file $dir/timing.rpt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set cells 0
set taps 0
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
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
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
set summary [format "cells %d\nsequential %d\ntaps %d\nslvt_share %.3f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.3f\nwns_ps %.1f\ntns_ps %.1f" \
    $cells $flops $taps [expr {double($slvt) / $cells}] $cell_area $macro_area $core_area \
    [expr {($cell_area + $macro_area) / $core_area}] [worst_slack -max] [total_negative_slack -max]]
puts $summary
set file [open $dir/summary.txt w]
puts $file $summary
close $file

finish_stage place 1
write_verilog $dir/place.v

# congestion estimate, not kept
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
