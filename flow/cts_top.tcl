# the tree builder puts memories and partitions on one macro tree, which
# clocked a memory 112 ps after the registers' mean and spread the
# partitions over 88 ps; both are taken off before the tree is built
proc detach_clock_pins {iterms} {
    set detached {}
    foreach iterm $iterms {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    return $detached
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf buffers, which drive registers alone
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    set seen {}
    while {$queue ne {}} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} {
                continue
            }
            set registers 0
            set others 0
            foreach load [$out_net getITerms] {
                if {$load eq $output} {
                    continue
                }
                set load_master [[$load getInst] getMaster]
                if {[$load_master isSequential] && ![string match ICG* [$load_master getName]] && ![$load_master isBlock]} {
                    incr registers
                } else {
                    incr others
                }
            }
            if {$registers && !$others} {
                lappend leaves $inst
            } else {
                lappend queue $out_net
            }
        }
    }
    return $leaves
}

# new clock cells
proc add_clock_buffer {name master input output location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    join_region $buffer
    return $buffer
}

# the legalizer keeps a cell out of a fence that it does not belong to
proc join_region {inst} {
    if {[$inst getGroup] ne "NULL"} {
        return
    }
    set box [$inst getBBox]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

proc fence_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![string match port_buffer_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$box getDX], [$box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$box getDY], [$box yMin]))}]
        $inst setLocation $x $y
        join_region $inst
    }
}

# a spot in the core 3 um from a pin, towards the core's middle
proc beside_pin {iterm} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [centre_of [$iterm getBBox]] x y
    set reach [dbu 3.0]
    set x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? $x + $reach : $x - $reach}]
    set y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $y + $reach : $y - $reach}]
    set x [expr {max([$core xMin], min([$core xMax] - [dbu 2.0], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], $y))}]
    return [list $x $y]
}

# hclk's root
# the tree builder puts a clock's root among its first branches, 39 um of wire
# from hclk's port on release 1.5's top (27 um on release 1.3's), and the
# port's driver then drives that wire into the root's input. The root stands
# beside the port instead, where the chip's tree hands over: on release 1.5's
# top that took 18 ps at SS and 10 at FF off hclk's arrival
proc root_beside_port {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        stage_failed "$clock drives [llength $loads] cells, not one root buffer"
    }
    set root [lindex $loads 0]
    $root setLocation {*}[beside_pin [lindex [$net getBTerms] 0]]
    $root setPlacementStatus PLACED
    join_region $root
    puts "[$root getName] moved beside the $clock port"
}


# memories
# a memory's own buffer at its clock pin is fed by repeaters from the net of
# a leaf's parent, grandparent or higher, whichever puts the memory nearest
# the registers' mean at the slow corner; repeaters stand at most 70 um apart
set repeater_reach 70.0

proc repeaters_between {first last} {
    set cells [list $first]
    set cell $first
    while {$cell ne $last} {
        set next ""
        foreach load [[[$cell findITerm Y] getNet] getITerms] {
            if {[$load getInst] ne $cell && [[$load getMTerm] getName] eq "A"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            stage_failed "no way from [$first getName] to [$last getName]"
        }
        lappend cells $next
        set cell $next
    }
    return $cells
}

proc space_repeaters {first last {extra 0}} {
    lassign [list [[$first getBBox] xMin] [[$first getBBox] yMin]] x1 y1
    lassign [list [[$last getBBox] xMin] [[$last getBBox] yMin]] x2 y2
    set length [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set needed [expr {max(0, int(ceil($length / $::repeater_reach)) - 1) + $extra}]
    set middle [lrange [repeaters_between $first $last] 1 end-1]
    while {[llength $middle] > $needed} {
        set cell [lindex $middle end]
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        [$last findITerm A] disconnect
        [$last findITerm A] connect $input
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        set middle [lrange [repeaters_between $first $last] 1 end-1]
    }
    while {[llength $middle] < $needed} {
        set name [$first getName]_[expr {[llength $middle] + 2}]
        set cell [add_clock_buffer $name $::clock_root_buffer [[$last findITerm A] getNet] ${name}_net {0 0}]
        [$last findITerm A] disconnect
        [$last findITerm A] connect [[$cell findITerm Y] getNet]
        set middle [lrange [repeaters_between $first $last] 1 end-1]
    }
    set steps [expr {[llength $middle] + 1}]
    set index 0
    foreach cell $middle {
        incr index
        $cell setLocation [expr {$x1 + ($x2 - $x1) * $index / $steps}] [expr {$y1 + ($y2 - $y1) * $index / $steps}]
    }
}

proc hang_on_register_tree {detached corner} {
    set count 0
    foreach entry $detached {
        lassign $entry iterm net
        set leaves [leaf_buffers $net]
        if {$leaves eq {}} {
            stage_failed "no leaf buffer on [$net getName] for [[$iterm getInst] getName]"
        }
        lassign [centre_of [$iterm getBBox]] pin_x pin_y
        set nearest ""
        foreach leaf $leaves {
            lassign [centre_of [$leaf getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        set feeds {}
        set cell $nearest
        while {[llength $feeds] < 8} {
            set feed [[$cell findITerm A] getNet]
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            lappend feeds $feed [$driver getInst]
            set cell [$driver getInst]
        }
        if {$feeds eq {}} {
            stage_failed "no tree net above [$nearest getName]"
        }

        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        incr count
        set repeater [add_clock_buffer clkbuf_memory_${count}_feed $::clock_root_buffer [lindex $feeds 0] \
            clknet_memory_${count}_feed [[lindex $feeds 1] getLocation]]
        set buffer [add_clock_buffer clkbuf_memory_$count $::clock_root_buffer \
            [[$repeater findITerm Y] getNet] clknet_memory_$count [beside_pin $iterm]]
        $iterm connect [[$buffer findITerm Y] getNet]
        # a level of the tree is worth about 65 ps, so up to two more
        # repeaters on the chain from an earlier level fill the step
        set input [$repeater findITerm A]
        set choice ""
        foreach {feed driver} $feeds {
            foreach extra {0 1 2} {
                $input disconnect
                $input connect $feed
                $repeater setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
                space_repeaters $repeater $buffer $extra
                estimate_parasitics -placement
                set offset [expr {[clock_pin_arrival $name $corner] - [mean_clock_arrival clk $corner]}]
                puts [format "%s: fed from %s with %d more repeaters, %+.1f ps from the registers' mean" \
                    $name [$feed getName] $extra $offset]
                if {$choice eq "" || abs($offset) < abs($chosen)} {
                    set choice [list $feed $driver $extra]
                    set chosen $offset
                }
                if {$offset > 0} {
                    break
                }
            }
        }
        lassign $choice feed driver extra
        $input disconnect
        $input connect $feed
        $repeater setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
        space_repeaters $repeater $buffer $extra
        foreach cell [repeaters_between $repeater $buffer] {
            join_region $cell
        }
        puts [format "%s hangs on %s with %d more repeaters, %+.1f ps from the registers' mean" \
            $name [$feed getName] $extra $chosen]
    }
    connect_supplies
    detailed_placement
}

# partitions
# a buffer at the clock port feeds a chain of repeaters down the column, one
# in the channel above each partition; each partition has a last buffer of
# its own off the chain, the southernmost one at the chain's end
proc partition_clock_pins {} {
    return [lmap inst [find_macro creq_chan] {$inst findITerm clk}]
}

proc build_partition_trunk {detached} {
    set port [[[ord::get_db_block] findBTerm clk] getNet]
    set root [add_clock_buffer clkbuf_trunk_root $::clock_root_buffer $port clknet_trunk_root \
        [beside_pin [lindex [$port getBTerms] 0]]]
    set feed [[$root findITerm Y] getNet]
    set ordered [lsort -integer -decreasing -index 0 [lmap entry $detached {
        list [[[[lindex $entry 0] getInst] getBBox] yMax] [lindex $entry 0]
    }]]
    set last [lindex $ordered end 1]
    set index 0
    foreach entry $ordered {
        set iterm [lindex $entry 1]
        set inst [$iterm getInst]
        lassign [centre_of [$iterm getBBox]] x y
        set y [expr {[[$inst getBBox] yMax] + [dbu [expr {$::partition_halo + 0.6}]]}]
        if {$iterm ne $last} {
            set repeater [add_clock_buffer clkbuf_trunk_$index $::clock_root_buffer $feed clknet_trunk_$index \
                [list [expr {$x - [dbu 1.0]}] $y]]
            set feed [[$repeater findITerm Y] getNet]
            incr index
        }
        set buffer [add_clock_buffer clkbuf_trunk_[$inst getName] $::clock_root_buffer $feed \
            clknet_trunk_[$inst getName] [list [expr {$x + [dbu 1.0]}] $y]]
        $iterm connect [[$buffer findITerm Y] getNet]
    }
    connect_supplies
    detailed_placement
    return $root
}


# offsets are averaged over the corners, since the trunk's wires do not
# scale with the cells
proc partition_offsets {corners} {
    set offsets {}
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        set insertion [view_insertion $corner]
        foreach inst [find_macro creq_chan] {
            set offset [expr {[clock_pin_arrival [$inst getName]/clk $corner] + $insertion - $mean}]
            set sum [expr {[dict exists $offsets [$inst getName]] ? [dict get $offsets [$inst getName]] : 0.0}]
            dict set offsets [$inst getName] [expr {$sum + $offset / [llength $corners]}]
        }
    }
    return $offsets
}

proc wait_at {pin count} {
    set sink [$pin getInst]
    set name [$sink getName]/[[$pin getMTerm] getName]
    set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins $name] \
        -location [lmap value [centre_of [$sink getBBox]] {um $value}] \
        -buffer_name clkbuf_wait_$count -net_name clknet_wait_$count]
    join_region [sta::sta_to_db_inst $buffer]
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
}

# the register tree waits behind buffers at its root until no partition is
# later than it, then each partition waits ahead of its last buffer, each to
# within half a buffer's delay
proc balance_partitions {trunk_root corners} {
    set block [ord::get_db_block]
    set tree_root ""
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm getInst] ne $trunk_root && [$iterm isInputSignal]} {
            set tree_root $iterm
        }
    }
    if {$tree_root eq ""} {
        stage_failed "no root of the register tree on clk"
    }
    set half 15.0
    set count 0
    estimate_parasitics -placement
    while {[set latest [tcl::mathfunc::max {*}[dict values [partition_offsets $corners]]]] > $half} {
        puts [format "the latest partition's registers are %+.1f ps from the top's" $latest]
        if {[incr count] > 16} {
            stage_failed "partitions are still $latest ps late after [expr {$count - 1}] delay buffers"
        }
        wait_at $tree_root $count
    }
    foreach inst [find_macro creq_chan] {
        set pin [[$block findInst clkbuf_trunk_[$inst getName]] findITerm A]
        while {[set offset [dict get [partition_offsets $corners] [$inst getName]]] < -$half} {
            puts [format "%s registers %+.1f ps from the top's" [$inst getName] $offset]
            if {[incr count] > 32} {
                stage_failed "[$inst getName] still $offset ps early after all delay buffers"
            }
            wait_at $pin $count
        }
    }
    puts "$count delay buffers balance the partitions"
}

# the chip's tree is balanced on the reference arrival, so the whole clk tree
# waits behind buffers at its port until its registers' mean, on placement
# estimates, stands within half a buffer's delay of its aim on global routes.
# The partitions' balance moves the tree in steps of about 25 ps at SS, and a
# step less than release 1.5's left the first top on the power-following
# detector 33.7 ps early at SS and 20.5 at FF, beyond any trim
proc wait_for_reference {clock corner} {
    if {![info exists ::clock_reference_arrival($::level)]
        || ![dict exists $::clock_reference_arrival($::level) $clock $corner]} {
        return
    }
    set aim [expr {[dict get $::clock_reference_arrival($::level) $clock $corner]
        + [dict get $::clock_estimate_bias($::level) $clock $corner]}]
    set bterm [[ord::get_db_block] findBTerm $clock]
    set count 0
    estimate_parasitics -placement
    while {[set short [expr {$aim - [mean_clock_arrival $clock $corner]}]] > 15.0} {
        puts [format "%s's registers are %.1f ps short of their aim at %s" $clock $short $corner]
        if {[incr count] > 4} {
            stage_failed "$clock still $short ps short of its aim after [expr {$count - 1}] delay buffers"
        }
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        set buffer [insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins [get_pins $loads] \
            -location [lmap value [beside_pin $bterm] {um $value}] \
            -buffer_name clkbuf_wait_port_$count -net_name clknet_wait_port_$count]
        join_region [sta::sta_to_db_inst $buffer]
        connect_supplies
        detailed_placement
        estimate_parasitics -placement
    }
    puts "$count delay buffers at the $clock port"
}

proc report_partition_clocks {corners} {
    set worst 0.0
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        set insertion [view_insertion $corner]
        foreach inst [find_macro creq_chan] {
            set arrival [clock_pin_arrival [$inst getName]/clk $corner]
            set offset [expr {$arrival + $insertion - $mean}]
            puts [format "%s %s/clk: pin %.1f ps, insertion %.1f ps, registers %+.1f ps from the top's mean" \
                $corner [$inst getName] $arrival $insertion $offset]
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return [format %.1f $worst]
}

# trunk layers
proc hold_clock_trunks {} {
    set layers [set ::grade_clock_trunk_layers_$::level]
    set trunks [clock_trunk_nets]
    route_nets_on_layers [lmap net $trunks {$net getName}] [lindex $layers 0]-[lindex $layers end]
    puts "[llength $trunks] clock trunk nets held to [join $layers -]"
}

# scan chains after the tree
# chains stitched by placement crossed from one leaf net to another at 969 of
# 2,699 links, and those links alone took hold buffers (1,217 of them); each
# chain is stitched again leaf by leaf, the latest leaf first, so that a link
# between leaves launches late and captures early
proc is_plain_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# loads reached from a net through buffers
proc loads_through_buffers {net} {
    set loads {}
    set queue [list $net]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_plain_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads [list [[$iterm getMTerm] getName] $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list [$bterm getName] $bterm]
        }
    }
    return $loads
}

proc chain_members {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set scan_out "scan_out\[$port\]"
    set flops {}
    while {1} {
        set next {}
        set done 0
        foreach load [loads_through_buffers $net] {
            lassign $load name object
            if {$name eq $scan_out} {
                set done 1
            } elseif {$name eq "SI"} {
                lappend next [$object getInst]
            }
        }
        if {$done} {
            break
        }
        if {[llength $next] != 1} {
            stage_failed "scan_in\[$port\] chain breaks after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    return $flops
}

# the pin that takes the chain's last flop to scan_out: the input of the port's
# own buffer, which drives the port alone, or else the port itself; a buffer
# on the way that also drives logic keeps its input
proc chain_tail {port} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_plain_buffer [$driver getInst]]
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

proc drop_unloaded_buffers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![is_plain_buffer $driver]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_unloaded_buffers $input
}

proc clock_arrival {iterm corner} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $name]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        stage_failed "no arrival at $name"
    }
    return [expr {($early + $late) / 2}]
}

proc nearest_first {flops from} {
    set order {}
    lassign $from x y
    while {[llength $flops]} {
        set best -1
        set best_distance 0
        set index 0
        foreach flop $flops {
            set fx [[$flop getBBox] xMin]
            set fy [[$flop getBBox] yMin]
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        set x [[$flop getBBox] xMin]
        set y [[$flop getBBox] yMin]
    }
    return $order
}

proc restitch_by_leaf {corner} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach clock [all_clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domain_of [sta::sta_to_db_inst $cell] [get_name $clock]
        }
    }
    set count $::scan_chains($::level)
    for {set port $::scan_first_port($::level)} {$port < $::scan_first_port($::level) + $count} {incr port} {
        set flops [chain_members $port]
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set tail [chain_tail $port]

        # leaves, latest first
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
        set ranked {}
        dict for {net members} $leaves {
            lappend ranked [list [clock_arrival [[lindex $members 0] findITerm CLK] $corner] $members]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set pin [[$block findBTerm "scan_in\[$port\]"] getBBox]
        set from [list [$pin xMin] [$pin yMin]]
        set order {}
        foreach entry $ranked {
            set part [nearest_first [lindex $entry 1] $from]
            lappend order {*}$part
            set box [[lindex $part end] getBBox]
            set from [list [$box xMin] [$box yMin]]
        }
        set order [keep_crossings_inside $order $domain_of]

        # stitch
        set before 0
        set previous $head
        set previous_flop ""
        set old_nets {}
        foreach flop $order {
            set si [$flop findITerm SI]
            set old [$si getNet]
            if {$previous_flop ne "" && [[$previous_flop findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
                incr before
            }
            if {$old ne $previous} {
                $si disconnect
                $si connect $previous
                lappend old_nets [$old getName]
            }
            set previous [[$flop findITerm QN] getNet]
            set previous_flop $flop
        }
        if {[$tail getNet] ne $previous} {
            set old [$tail getNet]
            $tail disconnect
            $tail connect $previous
            lappend old_nets [$old getName]
        }
        foreach name [lsort -unique $old_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                drop_unloaded_buffers $net
            }
        }
        puts "chain scan_in\[$port\]: [llength $order] flops on [dict size $leaves] leaf nets, $before links between leaves"
    }
}
