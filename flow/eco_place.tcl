source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_settings.tcl
# the top repairs its side of the link paths against the partition's budgets
set partition_budget_view 1

# release 1.2.1: the cell map applied to release 1.1's routed top, the new
# cells placed in free sites near their pins and repaired, every start cell
# where it was
set eco_dir $::env(ECO_DIR)
set cell_map $::env(ECO_CELL_MAP)
set dir $eco_dir/place
file mkdir $dir

read_corner_libraries $repair_corners
read_db $level_dir/final/final.odb
read_tree_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
pad_top_buffers

source $kit_dir/setRC.tcl
set trunk_layers [set grade_clock_trunk_layers_$level]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer($level) \
    -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# connections and cells of the start
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins PIN/[$bterm getName]
    }
    return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
    set start_pins([$net getName]) [net_pins $net]
}
array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set start_master([$inst getName]) [$master getName]
        set start_place([$inst getName]) [$inst getLocation]
    }
}

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net* $name]} {
            stage_failed "the cell map names $name, which is neither a net of the layout nor a new eco_net"
        }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# spares and their tie nets are dont_touch; each is freed for its edit and
# held again after it
proc move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_failed "[$inst getName] has no pin $pin"
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_net
    }
    set net [net_for $name]
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
}

# the cell map
set handle [open $cell_map]
set map_lines {}
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend map_lines $line
    }
}
close $handle

# setup slack at SS on release 1.1's wiring, at the drivers of the existing
# nets that the new cells read and at the gate pins that they take over, so
# that the new cells stand nearer the pins of the tighter paths
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
proc slack_through {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -corner SS]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
array set start_slack {}
foreach line $map_lines {
    set words [split $line]
    if {[lindex $words 0] eq "rewire"} {
        lassign [split [lindex $words 2] =] pin
        set start_slack([lindex $words 1]/$pin) [slack_through [get_pins [lindex $words 1]/$pin]]
        continue
    }
    foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin name
        set net [$block findNet $name]
        if {$net eq "NULL" || [info exists start_slack($name)]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        set start_slack($name) [expr {[llength $driver] == 1 ? [slack_through $driver] : 1e9}]
    }
}
proc slack_weight {slack} {
    return [expr {1.0 + $::eco_slack_weight * max(0.0, 1.0 - $slack / $::eco_slack_scale)}]
}

set new_cells {}
set spares_used 0
set rewired 0
foreach line $map_lines {
    set words [split $line]
    if {[lindex $words 0] eq "rewire"} {
        lassign $words - gate connection
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} {
            stage_failed "no gate $gate to rewire"
        }
        lassign [split $connection =] pin name
        move_pin $inst $pin $name
        incr rewired
        continue
    }
    lassign $words name master_name
    set inst [$block findInst $name]
    if {[string match eco_cell_* $name]} {
        if {$inst ne "NULL"} {
            stage_failed "the new cell $name is already in the layout"
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            stage_failed "no cell $master_name for $name"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend new_cells $inst
    } elseif {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        stage_failed "the cell map's $name $master_name is not in the layout"
    } else {
        incr spares_used
    }
    foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        move_pin $inst $pin $net
    }
}
connect_supplies
puts "cell map: [llength $new_cells] new cells, $spares_used spare flops, $rewired gate pins moved"

# each new cell starts at the weighted mean of the pins that it joins: an
# existing net at its driver, the cell's output at its existing loads, and a
# new net at the other new cells on it; the tighter a path was in release 1.1,
# the more its pins weigh
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set at {}
foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [string match eco_cell_* [$other_inst getName]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set key [$other_inst getName]/[[$other getMTerm] getName]
                set weight [expr {[info exists start_slack($key)] ? [slack_weight $start_slack($key)] : 1.0}]
                lappend points [concat [pin_place $other] $weight]
            } elseif {[$other isOutputSignal]} {
                set name [$net getName]
                set weight [expr {[info exists start_slack($name)] ? [slack_weight $start_slack($name)] : 1.0}]
                lappend points [concat [pin_place $other] $weight]
            }
        }
    }
    set at($inst) $points
}
proc weighted_mean {points} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach point $points {
        lassign $point px py weight
        set x [expr {$x + $px * $weight}]
        set y [expr {$y + $py * $weight}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {$x / $total}] [expr {$y / $total}]]
}
set centre [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
    [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
foreach inst $new_cells {
    set place($inst) [expr {$at($inst) ne {} ? [weighted_mean $at($inst)] : $centre}]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set points $at($inst)
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [string match eco_cell_* [$other_inst getName]]} {
                    lappend points [concat $place($other_inst) 1.0]
                }
            }
        }
        if {$points eq {}} {
            stage_failed "[$inst getName] joins no placed pin"
        }
        set place($inst) [weighted_mean $points]
    }
}
foreach inst $new_cells {
    lassign $place($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# repair acts on the new cells and the nets that the change touches: every
# other cell and net is held
set held_insts 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && ![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
        incr held_insts
    }
}
set touched_start {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} {
        $net setDoNotTouch 1
    } else {
        lappend touched_start $name
    }
}
puts "held: $held_insts cells; [llength $touched_start] nets touched by the map"

# slew is repaired to the top's routing margin, since the estimates fell
# short of the extracted wire on a first layout (80.6 ps at a new flop's D)
estimate_parasitics -placement
timing_reports $dir/before.rpt $repair_corners
repair_design -slew_margin $route_slew_margin($level) -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $route_slew_margin($level) -cap_margin $cap_margin

# the new cells' places: fill is taken out round each of them, the new cells
# are legalized with every start cell locked, and the fill that no new cell
# overlaps is put back as it was
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)] && ![[$inst getMaster] isFiller]} {
        lappend added $inst
    }
}
set window [dbu $eco_fill_window]
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
proc overlaps {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}
set taken_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
        if {[overlaps $window_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lassign [$inst getLocation] x y
            lappend taken_fill [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "fill taken out round the new cells: [llength $taken_fill]"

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
foreach inst $added {
    join_region $inst
}

# a free site beside each new cell leaves the router a way to its pins past
# the wiring that stays
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set restored 0
set removed_fill {}
foreach entry $taken_fill {
    lassign $entry name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set clear 1
    foreach inst $added {
        set box [$inst getBBox]
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x $y \
                [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        lappend removed_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
set before_fill [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]]
filler_placement $fill_masters
set new_fill [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]] - $before_fill}]
connect_supplies
check_placement -verbose

# what changed against the start
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)]} {
        continue
    }
    if {[[$inst getMaster] getName] ne $start_master($name)} {
        lappend resized "$name $start_master($name) [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $start_place($name)} {
        lappend moved $name
    }
}
set removed {}
foreach name [array names start_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {$moved ne {} || $removed ne {}} {
    stage_failed "start cells moved ([llength $moved]: [lrange $moved 0 9]) or removed ([llength $removed]: [lrange $removed 0 9])"
}

set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]} {
        lappend touched $name
    }
}
set handle [open $dir/touched.txt w]
puts $handle [join [lsort $touched] \n]
close $handle

set handle [open $dir/added.txt w]
puts $handle [join [lsort [lmap inst $added {$inst getName}]] \n]
close $handle

set kinds [dict create]
foreach inst $added {
    dict incr kinds [[$inst getMaster] getName]
}
set handle [open $dir/cells.txt w]
puts $handle "# cell count, of the cells that release 1.2.1 adds"
dict for {master count} $kinds {
    puts $handle "$master $count"
}
foreach entry $resized {
    puts $handle "resized $entry"
}
puts $handle "fill_removed [llength $removed_fill]"
puts $handle "fill_restored $restored"
puts $handle "fill_added $new_fill"
close $handle
puts "eco place: [llength $added] cells added ([llength $new_cells] from the map), [llength $resized] start cells resized, fill: [llength $removed_fill] removed, $restored put back, $new_fill added; [llength $touched] nets to route"

check_constrained
check_macros
check_supplies
check_spares place
write_db $dir/place.odb
write_def $dir/place.def
estimate_parasitics -placement
timing_reports $dir/timing.rpt $repair_corners
write_summary $dir/summary.txt [concat [cell_figures] [timing_figures $repair_corners] \
    [list cells_added [llength $added] start_resized [llength $resized] fill_removed [llength $removed_fill] nets_touched [llength $touched]]]
