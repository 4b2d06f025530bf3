source [file join [file dirname [info script]] check_common.tcl]

set name cell-account
set database [check_database $name]
set netlist [env_or ACCOUNT_NETLIST ""]
require_file $name $netlist
set stage_layouts [env_or ACCOUNT_STAGES ""]
foreach path $stage_layouts {
    require_file $name $path
}
read_db $database
set block [ord::get_db_block]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# synthesized cells and their masters
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(} $line -> master inst]} {
        dict set synthesized [plain_name $inst] $master
    }
}
close $file
if {![dict size $synthesized]} {
    cannot_run $name "no standard cells in $netlist"
}

# the stage that first holds each inserted cell, from the components of the stages' DEF
proc def_components {path} {
    set names {}
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s} $line -> inst]} {
            dict set names [plain_name $inst] 1
        }
    }
    close $file
    if {!$inside} {
        cannot_run cell-account "no COMPONENTS section in $path"
    }
    return $names
}

proc stage_label {path} {
    return [file tail [file dirname [file dirname $path]]]/[file tail [file dirname $path]]
}

set stages {}
foreach path $stage_layouts {
    lappend stages [stage_label $path] [def_components $path]
}
set last_stage [stage_label $database]

proc first_stage {cell} {
    foreach {label names} $::stages {
        if {[dict exists $names $cell]} {
            return $label
        }
    }
    return $::last_stage
}

# groups of nets by the ports and partition pins at their ends, first match wins
array set group_patterns {
    creq_chan {
        cfg_ {cfg_*}
        lck_ {lck_*}
        samples {smp_*}
        symbols {sym_*}
    }
    creq_top {
        cfg_ {u_chan*/cfg_*}
        lck_ {u_chan*/lck_*}
        samples {ch*_smp_* u_chan*/smp_*}
        symbols {ch*_sym_* u_chan*/sym_*}
        AHB-Lite {h* irq}
    }
}
set group_order [concat [dict keys $group_patterns($level)] memories]

proc end_name {term} {
    if {[catch {$term getMTerm} mterm]} {
        return [$term getName]
    }
    set master [[$term getInst] getMaster]
    if {[$master getName] in $::macro_masters} {
        return memories
    }
    if {[$master isBlock]} {
        return [[$term getInst] getName]/[$mterm getName]
    }
    return ""
}

proc net_group {ends} {
    foreach group [dict keys $::group_patterns($::level)] {
        foreach end $ends {
            foreach pattern [dict get $::group_patterns($::level) $group] {
                if {[string match $pattern $end]} {
                    return $group
                }
            }
        }
    }
    if {"memories" in $ends} {
        return memories
    }
    return elsewhere
}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}

proc base_cell {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
    return $base
}

# first roles, before the buffer trees are traced
set clock_nets [clock_network]
set role {}
set inst_of {}
set blocks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [plain_name [$inst getName]]
    dict set inst_of $cell $inst
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getNet] getName]
        }
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        set this fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set this taps
    } elseif {[string match $spare_prefix* $cell]} {
        set this spares
    } elseif {[string match eco* $cell] && ![dict exists $synthesized $cell]} {
        set this "change cells"
    } elseif {[string match port_buffer* $cell]} {
        set this "port buffers"
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $master_name]} {
        set this "tie cells"
    } elseif {$output ne "" && [dict exists $clock_nets $output]} {
        if {[string match ICG* $master_name]} {
            set this "clock gates"
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            set this "clock inverters"
        } elseif {[string match BUF* $master_name]} {
            set this "clock buffers"
        } else {
            set this "clock tree, other cells"
        }
    } elseif {[string match hold* $cell]} {
        set this hold
    } elseif {[regexp {^(load_slew|max_length|wire|rebuffer|split|clone|gate_clone)} $cell]} {
        set this repair
    } elseif {[dict exists $synthesized $cell]} {
        if {[string match SDF* $master_name]} {
            set this "scan flops"
        } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
            set this "flops without scan"
        } elseif {[string match ICG* $master_name]} {
            set this "clock gates"
        } else {
            set this "synthesized logic"
        }
    } else {
        set this unclassified
    }
    dict set role $cell $this
}

# buffers behind tie cells
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return ""
}

foreach cell [dict keys $role] {
    if {[dict get $role $cell] ni {repair unclassified "synthesized logic"}} {
        continue
    }
    set inst [dict get $inst_of $cell]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [catch {$driver getMTerm}]} {
            break
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
            break
        }
        if {[dict get $role [plain_name [$source getName]]] eq "tie cells"} {
            dict set role $cell "buffers behind tie cells"
            break
        }
        if {![string match BUF* [[$source getMaster] getName]]} {
            break
        }
        set net [[$source findITerm A] getNet]
    }
}

# buffer trees: inserted buffers and inverters and synthesized buffers, traced
# from the driving cell or port to every load, and named by the group of their ends
proc traced {cell} {
    set this [dict get $::role $cell]
    if {$this in {hold repair "port buffers"}} {
        return 1
    }
    return [expr {$this eq "synthesized logic" && [string match BUF* [[[dict get $::inst_of $cell] getMaster] getName]]}]
}

set group_of {}
foreach cell [dict keys $role] {
    if {[dict get $role $cell] ni {hold repair} || [dict exists $group_of $cell]} {
        continue
    }
    set tree {}
    set ends {}
    set seen_nets {}
    set queue [list $cell]
    while {$queue ne {}} {
        set queue [lassign $queue member]
        if {[dict exists $tree $member]} {
            continue
        }
        dict set tree $member 1
        foreach iterm [[dict get $inst_of $member] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen_nets [$net getName]]} {
                continue
            }
            dict set seen_nets [$net getName] 1
            foreach other [$net getITerms] {
                set other_cell [plain_name [[$other getInst] getName]]
                if {[dict exists $role $other_cell] && [traced $other_cell]} {
                    lappend queue $other_cell
                } elseif {[$other isOutputSignal] || [$other isInputSignal]} {
                    lappend ends [end_name $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
        }
    }
    set group [net_group $ends]
    foreach member [dict keys $tree] {
        dict set group_of $member $group
    }
}

foreach cell [dict keys $role] {
    set this [dict get $role $cell]
    if {$this eq "hold"} {
        dict set role $cell "hold buffers, [dict get $group_of $cell]"
    } elseif {$this eq "repair"} {
        set group [dict get $group_of $cell]
        if {$group eq "elsewhere"} {
            set timing [regexp {^(rebuffer|split|clone|gate_clone)} $cell]
            dict set role $cell [expr {$timing ? "timing repair elsewhere" : "slew, load and length repair elsewhere"}]
        } else {
            dict set role $cell "repeaters, $group"
        }
    }
}

# routed wire by layer of a net
proc wire_by_layer {wire} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne {}} {
                lassign $last last_x last_y
                dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        }
    }
    return $lengths
}

# each signal net counts with the role of its driver
set wire {}
set layers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set this "nets without a driver"
    } elseif {[catch {$driver getMTerm}]} {
        set this "nets from input ports"
    } elseif {[[[$driver getInst] getMaster] isBlock]} {
        set this "nets from partitions and memories"
    } else {
        set this [dict get $role [plain_name [[$driver getInst] getName]]]
    }
    dict for {layer length} [wire_by_layer [$net getWire]] {
        dict set layers $layer 1
        dict incr wire $this $length
        dict incr wire "$this|$layer" $length
    }
}
set layers [lsort -dictionary [dict keys $layers]]

# counts, area and flavours by role
set count {}
set area {}
set by_stage {}
set stage_labels [concat synthesis [dict keys $stages] $last_stage]
set table [open $check_dir/cell_roles_$level.tsv w]
puts $table "instance\trole\tmaster\tstage\tgroup"
foreach cell [dict keys $role] {
    set this [dict get $role $cell]
    set master [[dict get $inst_of $cell] getMaster]
    dict incr count $this
    dict incr count "$this|[flavour $master]"
    dict set area $this [expr {[value_or $area $this 0.0] + [master_area $master]}]
    set stage [expr {[dict exists $synthesized $cell] ? "synthesis" : [first_stage $cell]}]
    dict incr by_stage "$this|$stage"
    puts $table "$cell\t$this\t[$master getName]\t$stage\t[value_or $group_of $cell -]"
}

# memories and partitions close the table, so that every instance has a role
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set this [expr {[$master getName] in $macro_masters ? "memories" : "partitions"}]
    puts $table "[plain_name [$inst getName]]\t$this\t[$master getName]\t-\t-"
}
close $table

set role_order [list "synthesized logic" "scan flops" "flops without scan" "clock buffers" "clock inverters" \
    "clock gates" "clock tree, other cells"]
foreach group $group_order {
    lappend role_order "repeaters, $group"
}
lappend role_order "slew, load and length repair elsewhere" "timing repair elsewhere"
foreach group [concat $group_order elsewhere] {
    lappend role_order "hold buffers, $group"
}
lappend role_order "port buffers" "tie cells" "buffers behind tie cells" "change cells" unclassified spares
set roles [concat [lmap this $role_order {expr {[dict exists $count $this] ? $this : [continue]}}] \
    [lmap this [lsort [dict keys $count]] {expr {[string first | $this] < 0 && $this ni $role_order
        && $this ni {fill taps} ? $this : [continue]}}]]

proc row {label cells cell_area length args} {
    return [format "  %-40s %7s %10s %10s %s" $label $cells $cell_area $length [join $args " "]]
}

set report [open $check_dir/cell_account.rpt w]
set placed 0
set without_spares 0
foreach this [concat $roles taps fill] {
    if {$this ni {taps fill} && [dict exists $count $this]} {
        incr placed [dict get $count $this]
        if {$this ne "spares"} {
            incr without_spares [dict get $count $this]
        }
    }
}
puts $report "cells of $database on $level"
puts $report "placed standard cells $placed, without spares $without_spares, taps [value_or $count taps 0],\
    fill [value_or $count fill 0], macros and partitions $blocks"
puts $report ""
puts $report [row role count "area um2" "wire um" [format "%6s %6s %6s" R L SL]]
set total_count 0
set total_area 0.0
set total_wire 0
foreach this [concat $roles taps fill] {
    if {![dict exists $count $this]} {
        continue
    }
    set flavours [format "%6d %6d %6d" [value_or $count "$this|R" 0] [value_or $count "$this|L" 0] \
        [value_or $count "$this|SL" 0]]
    puts $report [row $this [dict get $count $this] [format %.2f [dict get $area $this]] \
        [format %.1f [um [value_or $wire $this 0]]] $flavours]
    incr total_count [dict get $count $this]
    set total_area [expr {$total_area + [dict get $area $this]}]
    incr total_wire [value_or $wire $this 0]
}
foreach this {"nets from input ports" "nets from partitions and memories" "nets without a driver"} {
    if {[dict exists $wire $this]} {
        puts $report [row $this "" "" [format %.1f [um [dict get $wire $this]]]]
        incr total_wire [dict get $wire $this]
    }
}
puts $report [row total $total_count [format %.2f $total_area] [format %.1f [um $total_wire]]]

puts $report ""
puts $report "routed wire by the role of the driver and layer, um"
puts $report [format "  %-40s %s" role [join [lmap layer $layers {format %9s $layer}] " "]]
foreach this [concat $roles "nets from input ports" "nets from partitions and memories"] {
    if {![dict exists $wire $this]} {
        continue
    }
    puts $report [format "  %-40s %s" $this [join [lmap layer $layers {
        format %9.1f [um [value_or $wire "$this|$layer" 0]]}] " "]]
}

puts $report ""
puts $report "inserted cells by the stage that first holds them"
puts $report [format "  %-40s %s" role [join [lmap label $stage_labels {format %18s $label}] " "]]
foreach this $roles {
    puts $report [format "  %-40s %s" $this [join [lmap label $stage_labels {
        format %18d [value_or $by_stage "$this|$label" 0]}] " "]]
}

# synthesized cells that the layout changed
set changes {}
set swap {}
foreach {plain scan} $scan_swap {
    dict set swap $plain $scan
}
dict for {cell master_name} $synthesized {
    if {![dict exists $inst_of $cell]} {
        dict incr changes removed
        continue
    }
    set now [[[dict get $inst_of $cell] getMaster] getName]
    set before [base_cell $master_name]
    set after [base_cell $now]
    if {[dict exists $swap $before] && [dict get $swap $before] eq $after} {
        set change "scan swap"
    } elseif {$before ne $after} {
        set change resized
    } else {
        set change kept
    }
    if {[regsub {.*_} $master_name {}] ne [regsub {.*_} $now {}]} {
        append change ", flavour swapped"
    }
    dict incr changes $change
}
puts $report ""
puts $report "synthesized cells against the netlist [file tail $netlist]"
foreach change [lsort [dict keys $changes]] {
    puts $report [format "  %-40s %7d" $change [dict get $changes $change]]
}

# repeater trees of each group
puts $report ""
puts $report "repeaters by group: distance from the driving pin in um (counts below each bound) and masters"
foreach group $group_order {
    set this "repeaters, $group"
    if {![dict exists $count $this]} {
        continue
    }
    set spans {}
    set masters {}
    foreach cell [dict keys $role] {
        if {[dict get $role $cell] ne $this} {
            continue
        }
        set inst [dict get $inst_of $cell]
        dict incr masters [[$inst getMaster] getName]
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq ""} {
            continue
        }
        set box [$driver getBBox]
        set here [$inst getBBox]
        lappend spans [um [expr {abs(([$box xMin] + [$box xMax] - [$here xMin] - [$here xMax]) / 2)
            + abs(([$box yMin] + [$box yMax] - [$here yMin] - [$here yMax]) / 2)}]]
    }
    set spans [lsort -real $spans]
    set middle [lindex $spans [expr {[llength $spans] / 2}]]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$spans] / max(1, [llength $spans])}]
    set histogram {}
    foreach bound {10 20 30 40 60 80} {
        set below [llength [lmap span $spans {expr {$span < $bound ? 1 : [continue]}}]]
        lappend histogram "<$bound:$below"
    }
    puts $report [format "  %-12s %5d repeaters, spacing mean %.1f median %.1f max %.1f, %s" $group \
        [dict get $count $this] $mean $middle [lindex $spans end] [join $histogram " "]]
    set sorted [lsort -stride 2 -index 1 -integer -decreasing $masters]
    puts $report "    [join [lmap {master number} $sorted {format %s:%d [base_cell $master]/[regsub {.*_} $master {}] $number}] { }]"
}
close $report

set unclassified [value_or $count unclassified 0]
if {$total_count != [llength [$block getInsts]] - $blocks} {
    cannot_run $name "$total_count cells accounted of [expr {[llength [$block getInsts]] - $blocks}]"
}
puts "REPORT $name: written to $check_dir/cell_account.rpt, $unclassified cells unclassified"
