source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_settings.tcl

# the touched nets alone are routed: the router rips up and moves neighbours
# whatever their wire type, so every other net's wiring is made special
# wiring here, which it treats as fixed shapes, and only the touched nets'
# new wiring is taken back into the layout afterwards
set eco_dir $::env(ECO_DIR)
set dir $eco_dir/route
file mkdir $dir

read_db $eco_dir/place/place.odb
set block [ord::get_db_block]
set handle [open $eco_dir/place/touched.txt]
array set touched {}
foreach name [split [string trim [read $handle]] \n] {
    set touched($name) 1
}
close $handle

# the cells that the change adds, binned by place, so that held wiring over
# them is found quickly
set bin [dbu 5.0]
array set new_bins {}
set handle [open $eco_dir/place/added.txt]
set added [split [string trim [read $handle]] \n]
close $handle
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stage_failed "no added cell $name in the layout"
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            lappend new_bins($x,$y) [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set access_layers {M1 V1 M2}

# held nets, with the new cells that each one's wiring passes over
set held 0
set shapes 0
array set over {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[info exists touched($name)]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    # a net of one pin has no wiring and stays as it is
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
            set layer_name [[[$via getBottomLayer] getUpperLayer] getName]
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
            set layer_name [[$shape getTechLayer] getName]
        }
        incr shapes
        if {$layer_name ni $access_layers} {
            continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
            for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                if {![info exists new_bins($x,$y)]} {
                    continue
                }
                foreach entry $new_bins($x,$y) {
                    lassign $entry cell cx1 cy1 cx2 cy2
                    if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                        lappend over($cell) $name
                    }
                }
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets, $shapes shapes as special wiring; [array size touched] nets to route"

# the change's layers
set_routing_layers -signal [lindex $eco_layers 0]-[lindex $eco_layers end]
set_global_routing_layer_adjustment [lindex $eco_layers 0]-[lindex $eco_layers end] $eco_layer_adjustment

# held wiring that shuts in a new cell's pins, or that the new wiring can't
# pass at the required spacing, is released, and those nets are routed again
# with the touched ones; clock nets stay held
proc release {names} {
    set freed {}
    foreach name [lsort -unique $names] {
        if {[info exists ::touched($name)]} {
            continue
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach special_wire [$net getSWires] {
            odb::dbSWire_destroy $special_wire
        }
        $net clearSpecial
        set ::touched($name) 1
        lappend ::released $name
        lappend freed $name
    }
    return $freed
}

# each violation's nets, and the held nets over the new cells beside it
proc drc_sources {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set names {}
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} {
                lappend names [string range $source 4 end]
            }
        }
        set near [dbu $::eco_release_reach]
        set box [list [expr {[dbu $x1] - $near}] [expr {[dbu $y1] - $near}] [expr {[dbu $x2] + $near}] [expr {[dbu $y2] + $near}]]
        foreach name $::added {
            set cell_box [[$::block findInst $name] getBBox]
            if {[$cell_box xMin] < [lindex $box 2] && [$cell_box xMax] > [lindex $box 0]
                    && [$cell_box yMin] < [lindex $box 3] && [$cell_box yMax] > [lindex $box 1]
                    && [info exists ::over($name)]} {
                lappend names {*}$::over($name)
            }
        }
    }
    return $names
}

set released {}
set go_on 0
for {set attempt 1} {1} {incr attempt} {
    # a route left with violations among the routed nets alone goes on from
    # its wires; any other attempt starts afresh
    if {!$go_on} {
        foreach name [array names touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        tee -variable grt_log [list global_route -congestion_report_file $dir/congestion.rpt -verbose]
    }
    set failed [catch {
        tee -file $dir/route_$attempt.log [list detailed_route -output_drc $dir/drc.rpt -verbose 1 \
            -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end]]
    } message]
    set handle [open $dir/route_$attempt.log]
    set log [read $handle]
    close $handle
    if {$attempt > $eco_route_attempts} {
        stage_failed "the route is not clean after $eco_route_attempts attempts, see $dir/drc.rpt"
    }
    if {$failed} {
        set cells [lsort -unique [lmap {match cell} [regexp -all -inline {No access point for (\S+)/\S+ } $log] {set cell}]]
        if {![string match *DRT-0073* $message] || $cells eq {}} {
            stage_failed "the detailed route stopped: $message"
        }
        set names {}
        foreach cell $cells {
            if {[info exists over($cell)]} {
                lappend names {*}$over($cell)
            }
        }
        set freed [release $names]
        set go_on 0
        puts "attempt $attempt: no access to pins of [join $cells {, }]; [llength $freed] held nets released"
        if {$freed eq {}} {
            stage_failed "the detailed route stopped and no held net is left to release: $message"
        }
        continue
    }
    set markers [router_markers $log]
    if {$markers == 0} {
        break
    }
    set freed [release [drc_sources $dir/drc.rpt]]
    set go_on [expr {$freed eq {}}]
    puts "attempt $attempt: $markers violations; [llength $freed] held nets beside them released"
}

set handle [open $dir/released.txt w]
puts $handle [join [lsort $released] \n]
close $handle
set handle [open $dir/touched.txt w]
puts $handle [join [lsort [array names touched]] \n]
close $handle
puts "routed: [array size touched] nets, [llength $released] of them held nets released from over new cells"
write_def $dir/scratch.def
