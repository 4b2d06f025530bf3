source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_db $level_dir/pdn/pdn.odb
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]
set dir [stage_dir spares]

# cluster targets: name, centre, kind
set targets {}
proc cluster_grid {prefix kind x1 y1 x2 y2 columns rows} {
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x1 + ($x2 - $x1) * (2 * $column + 1) / (2 * $columns)}]
            set y [expr {$y1 + ($y2 - $y1) * (2 * $row + 1) / (2 * $rows)}]
            lappend ::targets [format %s%02d $prefix $index] $x $y $kind
            incr index
        }
    }
}

set core [$block getCoreArea]
if {$level eq "creq_chan"} {
    lassign $spare_grid($level) columns rows
    cluster_grid c creq_chan [$core xMin] [$core yMin] [$core xMax] [$core yMax] $columns $rows
} else {
    set region [$block findRegion north_block]
    if {$region eq "NULL"} {
        stage_failed "no north_block region"
    }
    set box [lindex [$region getBoundaries] 0]
    set north_x1 [$box xMin]
    set north_y1 [$box yMin]
    set north_x2 [$box xMax]
    set north_y2 [$box yMax]

    # field over the register block, from the north block's north-east
    lassign $spare_field field_columns field_rows
    lassign $spare_field_pitch pitch_x pitch_y
    set field_x2 [expr {$north_x2 - [dbu $spare_field_anchor]}]
    set field_x1 [expr {$field_x2 - $field_columns * [dbu $pitch_x]}]
    set field_y1 [expr {$north_y2 - $field_rows * [dbu $pitch_y]}]
    if {$field_x1 <= $north_x1} {
        stage_failed "the spare field does not fit west of x [format %.3f [um $field_x2]] um"
    }
    cluster_grid f field $field_x1 $field_y1 $field_x2 $north_y2 $field_columns $field_rows
    puts [format "spare field from x %.3f to %.3f um, y %.3f to %.3f um" \
        [um $field_x1] [um $field_x2] [um $field_y1] [um $north_y2]]

    # rest of the north block on the coarse grid, row by row across the field
    lassign $spare_grid($level) west_columns east_columns rows
    set west_pitch [expr {double($field_x1 - $north_x1) / $west_columns}]
    set east_pitch [expr {double($north_x2 - $field_x2) / $east_columns}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$north_y1 + ($north_y2 - $north_y1) * (2 * $row + 1) / (2 * $rows)}]
        for {set column 0} {$column < $west_columns} {incr column} {
            lappend targets [format n%02d $index] [expr {$north_x1 + $west_pitch * ($column + 0.5)}] $y creq_top
            incr index
        }
        for {set column 0} {$column < $east_columns} {incr column} {
            lappend targets [format n%02d $index] [expr {$field_x2 + $east_pitch * ($column + 0.5)}] $y creq_top
            incr index
        }
    }

    # one cluster beside each partition in the west strip and in the east channel
    set partitions [lsort -dictionary [lmap inst [find_macro creq_chan] {$inst getName}]]
    set index 0
    foreach name $partitions {
        set box [[$block findInst $name] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend targets w$index [expr {([$core xMin] + [$box xMin]) / 2}] $y channel
        lappend targets e$index [expr {([$box xMax] + [$core xMax]) / 2}] $y channel
        incr index
    }
}

# placed cells, taps and blockages, by the rows that they cover
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    if {([[$row getBBox] yMin] - [$core yMin]) % $row_height} {
        stage_failed "row [$row getName] is off the core's row grid"
    }
}
set shapes {taken {} taps {} mouth {}}
proc take {kind x1 y1 x2 y2} {
    set first [expr {int(ceil(double($y1 - $::row_height + 1 - [$::core yMin]) / $::row_height))}]
    set last [expr {int(floor(double($y2 - 1 - [$::core yMin]) / $::row_height))}]
    for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
        dict update ::shapes $kind rows {
            dict lappend rows [expr {[$::core yMin] + $index * $::row_height}] [list $x1 $x2]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? "taps" : "taken"}]
        take $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# field clusters may stand on the mouth of the east channel (the soft blockage
# from the north block's south edge) to hold their pitch; two clusters take
# few of the tracks that turn there, and every other cluster keeps off it
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {$level eq "creq_top" && [$box yMin] == $north_y1 ? "mouth" : "taken"}]
    take $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc row_shapes {kind row} {
    set y [[$row getBBox] yMin]
    set rows [dict get $::shapes $kind]
    return [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
}

# free runs of whole sites in a row, with taps left in them
proc free_runs {row kinds} {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach kind $kinds {
        foreach shape [row_shapes $kind $row] {
            lassign $shape sx1 sx2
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
    }
    set origin [$box xMin]
    set runs {}
    foreach span $spans {
        lassign $span a b
        set a [expr {$origin + $::site_width * int(ceil(double($a - $origin) / $::site_width))}]
        set b [expr {$origin + $::site_width * int(floor(double($b - $origin) / $::site_width))}]
        if {$b > $a} {
            lappend runs [list $a $b]
        }
    }
    return $runs
}

# cells of a run laid from the west, each stepping past a tap in its way; a
# buffer keeps a free site on each side
proc lay_run {row left cells} {
    set taps [row_shapes taps $row]
    set at $left
    set places {}
    foreach entry $cells {
        set master [lindex $entry 1]
        set width [$master getWidth]
        set pad [expr {[string match BUF* [$master getName]] ? $::site_width : 0}]
        set start [expr {$at + $pad}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach tap $taps {
                lassign $tap x1 x2
                if {$start - $pad < $x2 && $x1 < $start + $width + $pad} {
                    set start [expr {$x2 + $pad}]
                    set moved 1
                }
            }
        }
        lappend places $start
        set at [expr {$start + $width + $pad}]
    }
    return [list $places $at]
}

# the nearest stack of adjacent rows, from the south, with a common free run
# that holds the cluster's runs of cells, one a row
proc nearest_place {x y runs kinds} {
    set block [ord::get_db_block]
    set rows_at {}
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set width 0
    foreach cells $runs {
        set length 0
        foreach entry $cells {
            set master [lindex $entry 1]
            incr length [expr {[$master getWidth] + ([string match BUF* [$master getName]] ? 2 * $::site_width : 0)}]
        }
        set width [expr {max($width, $length)}]
    }
    set best {}
    foreach row [$block getRows] {
        set stacks [list [list [list $row] [free_runs $row $kinds]]]
        for {set level 1} {$level < [llength $runs]} {incr level} {
            set grown {}
            foreach entry $stacks {
                lassign $entry rows spans
                set above [[[lindex $rows end] getBBox] yMax]
                if {![dict exists $rows_at $above]} {
                    continue
                }
                foreach upper [dict get $rows_at $above] {
                    set common {}
                    foreach span $spans {
                        foreach other [free_runs $upper $kinds] {
                            set a [expr {max([lindex $span 0], [lindex $other 0])}]
                            set b [expr {min([lindex $span 1], [lindex $other 1])}]
                            if {$b > $a} {
                                lappend common [list $a $b]
                            }
                        }
                    }
                    lappend grown [list [concat $rows [list $upper]] $common]
                }
            }
            set stacks $grown
        }
        foreach entry $stacks {
            lassign $entry rows spans
            set origin [[$row getBBox] xMin]
            set middle [expr {([[$row getBBox] yMin] + [[[lindex $rows end] getBBox] yMax]) / 2}]
            set dy [expr {abs($middle - $y)}]
            foreach span $spans {
                lassign $span a b
                set left [expr {$origin + $::site_width * round(double($x - $width / 2 - $origin) / $::site_width)}]
                set left [expr {min(max($left, $a), $b - $width)}]
                # step west while a tap pushes the cluster past the run's end
                while {$left >= $a} {
                    set places {}
                    set end $left
                    foreach cells $runs stacked $rows {
                        lassign [lay_run $stacked $left $cells] at last
                        lappend places $at
                        set end [expr {max($end, $last)}]
                    }
                    if {$end <= $b} {
                        break
                    }
                    set left [expr {$left - $::site_width * int(ceil(double($end - $b) / $::site_width))}]
                }
                if {$left < $a} {
                    continue
                }
                set cost [expr {abs(($left + $end) / 2.0 - $x) + $dy}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $rows $left $places]
                }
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
set clusters 0
foreach {cluster x y kind} $targets {
    set clocks [expr {$kind eq "channel" ? {} : $spare_flops($level)}]
    set gates $spare_gates([expr {$kind eq "channel" ? $level : $kind}])
    set flops {}
    set count 0
    foreach clock $clocks {
        lappend flops [list flop_$clock[incr count] [spare_master $spare_flop] $clock]
    }
    set logic {}
    set count 0
    foreach gate $gates {
        lappend logic [list [string tolower $gate]_[incr count] [spare_master $gate] {}]
    }
    set ties [list [list tiehi [spare_master TIEHIx1] {}] [list tielo [spare_master TIELOx1] {}]]

    # a field cluster stands in two rows, its flops and ties in the lower
    if {$kind eq "field"} {
        set runs [list [concat $flops $ties] $logic]
    } else {
        set runs [list [concat $flops $logic $ties]]
    }

    set kinds [expr {$kind eq "field" ? {taken} : {taken mouth}}]
    set place [nearest_place [expr {round($x)}] [expr {round($y)}] $runs $kinds]
    if {$place eq {}} {
        stage_failed "no free run in [llength $runs] rows for spare cluster $cluster"
    }
    lassign $place cost rows left places
    set high [odb::dbNet_create $block ${spare_prefix}${cluster}_high]
    set low [odb::dbNet_create $block ${spare_prefix}${cluster}_low]
    foreach run $runs row $rows at $places {
        set bottom [[$row getBBox] yMin]
        foreach entry $run x $at {
            lassign $entry suffix master clock
            set name ${spare_prefix}${cluster}_$suffix
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $bottom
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
                [um $x] [um $bottom] [$row getOrient]]
            set cluster_area [expr {$cluster_area + [master_area $master]}]
            incr cells
            set pad [expr {[string match BUF* [$master getName]] ? $site_width : 0}]
            take taken [expr {$x - $pad}] $bottom [expr {$x + [$master getWidth] + $pad}] [[$row getBBox] yMax]
        }
    }
    foreach net [list $high $low] {
        $net setDoNotTouch 1
    }
    incr clusters
    puts [format "cluster %s: %d cells in %d rows at %.3f %.3f um, %.2f um from its target" $cluster \
        [expr {[llength $flops] + [llength $logic] + 2}] [llength $runs] [um $left] \
        [um [[[lindex $rows 0] getBBox] yMin]] [um $cost]]
}

# region of the top's logic
if {$level eq "creq_top"} {
    set group [$block findGroup north_block]
    foreach line $listing {
        if {[string match {[fn]*} [lindex $line 0]]} {
            $group addInst [$block findInst [lindex $line 1]]
        }
    }
}

set file [open $dir/spares.txt w]
puts $file [join $listing \n]
close $file
puts [format "placed %d spare cells in %d clusters, %.1f um2" $cells $clusters $cluster_area]

connect_supplies
finish_stage spares
