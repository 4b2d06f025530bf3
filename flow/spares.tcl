source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_db $level_dir/pdn/pdn.odb
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir spares]

# cluster targets
set core [$block getCoreArea]
lassign $spare_grid($level) columns rows
set targets {}
if {$level eq "creq_chan"} {
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set prefix c
} else {
    set region [$block findRegion north_block]
    if {$region eq "NULL"} {
        stage_failed "no north_block region"
    }
    set box [lindex [$region getBoundaries] 0]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set prefix n
}
lassign $area x1 y1 x2 y2
set index 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x1 + ($x2 - $x1) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$y1 + ($y2 - $y1) * (2 * $row + 1) / (2 * $rows)}]
        lappend targets [format %s%02d $prefix $index] $x $y $spare_flops($level)
        incr index
    }
}

# one cluster beside each partition in the west strip and in the east channel
if {$level eq "creq_top"} {
    set partitions [lsort -dictionary [lmap inst [find_macro creq_chan] {$inst getName}]]
    set index 0
    foreach name $partitions {
        set box [[$block findInst $name] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend targets w$index [expr {([$core xMin] + [$box xMin]) / 2}] $y {}
        lappend targets e$index [expr {([$box xMax] + [$core xMax]) / 2}] $y {}
        incr index
    }
}

# free sites by row: taps, macros, the partitions and every blockage are taken
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row taken} {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach shape $taken {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sy2 <= [$box yMin] || $sy1 >= [$box yMax] || $sx2 <= [$box xMin] || $sx1 >= [$box xMax]} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$sx2 <= $a || $sx1 >= $b} {
                lappend cut $span
                continue
            }
            if {$sx1 > $a} {
                lappend cut [list $a $sx1]
            }
            if {$sx2 < $b} {
                lappend cut [list $sx2 $b]
            }
        }
        set spans $cut
    }
    return $spans
}

# the nearest run of free sites in one row that holds the whole cluster
proc nearest_site {x y width taken} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        foreach span [free_spans $row $taken] {
            lassign $span a b
            set a [expr {$origin + $site * int(ceil(double($a - $origin) / $site))}]
            set b [expr {$origin + $site * int(floor(double($b - $origin) / $site))}]
            if {$b - $a < $width} {
                continue
            }
            set left [expr {$x - $width / 2}]
            set left [expr {$origin + $site * round(double($left - $origin) / $site)}]
            set left [expr {min(max($left, $a), $b - $width)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $left]
            }
        }
    }
    return $best
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_$::spare_flavour]
    if {$master eq "NULL"} {
        stage_failed "no cell ${name}_$::spare_flavour"
    }
    return $master
}

proc clock_net {clock} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stage_failed "no clock port $clock"
    }
    return [$port getNet]
}

# clusters
# gates and ties are held from repair and sizing; the flops are not, since
# the tree builder must connect them, and every later stage checks them
set enable [[$block findBTerm $scan_enable] getNet]
set listing {}
set cells 0
set cluster_area 0.0
foreach {cluster x y clocks} $targets {
    set names {}
    set count 0
    foreach clock $clocks {
        lappend names [list flop_$clock[incr count] [spare_master $spare_flop] $clock]
    }
    set count 0
    foreach gate $spare_gates {
        lappend names [list [string tolower $gate]_[incr count] [spare_master $gate] {}]
    }
    lappend names [list tiehi [spare_master TIEHIx1] {}] [list tielo [spare_master TIELOx1] {}]
    # the top pads every buffer by a site on each side, and a spare buffer
    # keeps that room at both levels
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set width 0
    foreach entry $names {
        incr width [[lindex $entry 1] getWidth]
        if {[string match BUF* [[lindex $entry 1] getName]]} {
            incr width [expr {2 * $site_width}]
        }
    }
    set place [nearest_site [expr {round($x)}] [expr {round($y)}] $width $taken]
    if {$place eq {}} {
        stage_failed "no free run of [format %.2f [um $width]] um for spare cluster $cluster"
    }
    lassign $place cost row left
    set bottom [[$row getBBox] yMin]
    set high [odb::dbNet_create $block ${spare_prefix}${cluster}_high]
    set low [odb::dbNet_create $block ${spare_prefix}${cluster}_low]
    set at $left
    foreach entry $names {
        lassign $entry suffix master clock
        set padded [string match BUF* [$master getName]]
        if {$padded} {
            incr at $site_width
        }
        set name ${spare_prefix}${cluster}_$suffix
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $at $bottom
        $inst setPlacementStatus FIRM
        set base [lindex [split [$master getName] _] 0]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$clock ne {}} {
                switch $pin {
                    CLK {$iterm connect [clock_net $clock]}
                    SE {$iterm connect $enable}
                    SI {$iterm connect [output_net $inst QN]}
                    D {$iterm connect $low}
                }
            } elseif {$base eq "TIEHIx1" && $pin eq "H"} {
                $iterm connect $high
            } elseif {$base eq "TIELOx1" && $pin eq "L"} {
                $iterm connect $low
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$base in $spare_high_inputs ? $high : $low}]
            }
        }
        if {$clock eq {}} {
            $inst setDoNotTouch 1
        }
        lappend listing [format "%s %s %s %.3f %.3f %s" $cluster $name [$master getName] \
            [um $at] [um $bottom] [$row getOrient]]
        set cluster_area [expr {$cluster_area + [master_area $master]}]
        incr cells
        lappend taken [list $at [[$row getBBox] yMin] [expr {$at + [$master getWidth]}] [[$row getBBox] yMax]]
        incr at [$master getWidth]
        if {$padded} {
            incr at $site_width
        }
    }
    foreach net [list $high $low] {
        $net setDoNotTouch 1
    }
    puts [format "cluster %s: %d cells at %.2f %.2f um, %.2f um from its target" $cluster [llength $names] \
        [um $left] [um $bottom] [um $cost]]
}

# region of the top's logic
if {$level eq "creq_top"} {
    set group [$block findGroup north_block]
    foreach line $listing {
        if {[string match n* [lindex $line 0]]} {
            $group addInst [$block findInst [lindex $line 1]]
        }
    }
}

set file [open $dir/spares.txt w]
puts $file [join $listing \n]
close $file
puts [format "placed %d spare cells in %d clusters, %.1f um2" $cells [expr {[llength $targets] / 4}] $cluster_area]

connect_supplies
finish_stage spares
