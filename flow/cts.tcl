source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
# the top repairs its side of the link paths against the partition's budgets
set partition_budget_view 1

read_corner_libraries $repair_corners
read_db $level_dir/place/place.odb
read_constraints func
unset_case_analysis [get_ports $scan_enable]
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir cts]
read_tool_hooks
plain_setup_prices

# wire estimates
source $kit_dir/setRC.tcl
set trunk_layers [set grade_clock_trunk_layers_$level]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# port buffers
# every port that switches meets a buffer or an inverter alone; the port keeps
# its net and name, the cells behind it move to a new net behind a buffer
set count 0
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set bare 0
            break
        }
        if {![regexp {^(BUF|INV)} $master]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_[incr count]]
    set inner [odb::dbNet_create $block port_net_$count]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
puts "buffered $count ports"
if {$level eq "creq_top"} {
    source [file dirname [info script]]/cts_top.tcl
    pad_top_buffers
    fence_port_buffers
}
connect_supplies
detailed_placement

# memory clock pins
# the tree builder takes them as sinks of the register tree, each on its own
# gated branch, and the stage fails if one is clocked apart from the registers
set memory_clocks {}
foreach macro [block_instances] {
    if {[[$macro getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            lappend memory_clocks $iterm
        }
    }
}

if {$level eq "creq_top"} {
    set detached_memories [detach_clock_pins $memory_clocks]
    set detached_partitions [detach_clock_pins [partition_clock_pins]]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

if {$level eq "creq_top"} {
    set clock_tree_built 1
    estimate_parasitics -placement
    hang_on_register_tree $detached_memories [lindex $repair_corners 0]
    set trunk_root [build_partition_trunk $detached_partitions]
    hold_clock_trunks
    balance_partitions $trunk_root $repair_corners
    wait_for_reference clk [lindex $repair_corners 0]
    hold_clock_trunks
}

# port budgets follow the tree
estimate_parasitics -placement
read_tree_constraints
if {$level eq "creq_top"} {
    restitch_by_leaf [lindex $repair_corners 0]
}

# memories against the registers' mean arrival
proc report_memory_clocks {memory_clocks corners} {
    set worst 0.0
    foreach corner $corners {
        set mean [mean_clock_arrival clk $corner]
        foreach iterm $memory_clocks {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $name]
            set at [string first "(clk ^) r " $text]
            if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
                stage_failed "no arrival at $name"
            }
            set offset [expr {($early + $late) / 2 - $mean}]
            puts [format "%s %s: clock %.1f ps, %+.1f ps from the registers' mean" $corner $name \
                [expr {($early + $late) / 2}] $offset]
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return [format %.1f $worst]
}

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold [expr {$hold_margin - $placement_hold_allowance}]

# hold buffers leave a few slow edges
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# hclk's root moves beside its port once the repairs here are done, since
# they hold only to placement estimates and the repairs on global routes see
# the move; moved before them on release 1.5's top, it sent them another way,
# and its setup on the budget view ended 16 ps short
if {$level eq "creq_top"} {
    root_beside_port hclk
}
connect_supplies
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
timing_reports $dir/timing.rpt $repair_corners
set memory_offset [report_memory_clocks $memory_clocks $repair_corners]
if {$memory_offset > $clock_max_skew} {
    stage_failed "a memory is clocked $memory_offset ps from the registers' mean"
}
set figures [concat [cell_figures] [timing_figures $repair_corners] [list memory_clock_offset_ps $memory_offset]]
if {$level eq "creq_top"} {
    lappend figures partition_clock_offset_ps [report_partition_clocks $repair_corners]
}
write_summary $dir/summary.txt $figures

finish_stage cts 1
