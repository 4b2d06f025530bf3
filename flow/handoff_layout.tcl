source [file dirname [info script]]/settings.tcl
# the session keeps its own -threads, not the count of the settings
set threads [thread_count]
source [file dirname [info script]]/common.tcl

foreach name {HANDOFF_DIR SPEF_CORNERS} {
    if {![info exists ::env($name)]} {
        stage_failed "$name is not set"
    }
}
set dir $::env(HANDOFF_DIR)
file mkdir $dir

read_libraries
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$level_dir/final/final.odb"}]

# netlist for lvs, with taps, fill and supplies
write_verilog -include_pwr_gnd $dir/${level}_lvs.v

# spare cells for a metal-only change, by cluster, each marked used when a
# change has wired it into the logic, and what each cluster has left
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$pin ne "QN" && ![string match *_high [$net getName]] && ![string match *_low [$net getName]]} {
                return 1
            }
        } elseif {$pin eq "D" && ![string match *_low [$net getName]]} {
            return 1
        }
    }
    return 0
}

# kind of each cluster by the first letter of its name
array set cluster_kinds {c partition f field n north_block w west_strip e east_channel}
set members {}
array set left {}
array set used_count {}
array set rows {}
array set sums {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    if {![regexp "^${spare_prefix}(\[^_\]+)_" $name -> cluster] || ![info exists cluster_kinds([string index $cluster 0])]} {
        stage_failed "spare cell $name is in no known kind of cluster"
    }
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set used [spare_used $inst]
    dict lappend members $cluster [format "%-28s %-22s %10.3f %10.3f %-3s %s" $name $master [um $x] [um $y] \
        [$inst getOrient] [expr {$used ? "used" : "free"}]]
    lappend rows($cluster) $y
    set box [$inst getBBox]
    lappend sums($cluster) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![string match TIE* $master]} {
        if {$used} {
            incr used_count($cluster)
        } else {
            lappend left($cluster) [regsub {_ASAP7_75t_R$} $master ""]
        }
    }
}
if {![dict size $members]} {
    stage_failed "no spare cells in $level"
}
set clusters [lsort -dictionary [dict keys $members]]
set file [open $dir/${level}_spares.txt w]
puts $file "# spare cells of $level by cluster: instance, cell, lower left x and y in um, orientation, used or free"
foreach cluster $clusters {
    set x 0.0
    set y 0.0
    foreach {cx cy} $sums($cluster) {
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength [dict get $members $cluster]]
    set height [llength [lsort -unique $rows($cluster)]]
    puts $file [format "# cluster %s, %s, %d cells in %s, centre %.3f %.3f um" $cluster \
        $cluster_kinds([string index $cluster 0]) $count [expr {$height == 1 ? "one row" : "$height rows"}] \
        [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
    puts $file [join [lsort [dict get $members $cluster]] \n]
}
puts $file "# what each cluster has left: cluster, kind, spares used, free cells by kind"
foreach cluster $clusters {
    set kinds {}
    if {![info exists left($cluster)]} {
        set left($cluster) {}
    }
    foreach kind [lsort -unique $left($cluster)] {
        lappend kinds "[llength [lsearch -all -exact $left($cluster) $kind]] $kind"
    }
    set count [expr {[info exists used_count($cluster)] ? $used_count($cluster) : 0}]
    puts $file "# $cluster $cluster_kinds([string index $cluster 0]) used $count, free [join $kinds {, }]"
}
close $file

# the kit has one set of extraction rules, so every sign-off corner gets the
# same parasitics, under its own name
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner [split $::env(SPEF_CORNERS)] {
    write_spef $dir/${level}_$corner.spef
}
