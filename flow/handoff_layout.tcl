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
set spares {}
array set left {}
array set used_count {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set used [spare_used $inst]
    lappend spares [format "%-28s %-22s %10.3f %10.3f %-3s %s" $name $master [um $x] [um $y] [$inst getOrient] \
        [expr {$used ? "used" : "free"}]]
    regexp "^${spare_prefix}(\[^_\]+)_" $name -> cluster
    set clusters($cluster) 1
    if {![string match TIE* $master]} {
        if {$used} {
            incr used_count($cluster)
        } else {
            lappend left($cluster) [regsub {_ASAP7_75t_R$} $master ""]
        }
    }
}
if {![llength $spares]} {
    stage_failed "no spare cells in $level"
}
set file [open $dir/${level}_spares.txt w]
puts $file "# spare cells of $level: instance, cell, lower left x and y in um, orientation, used or free"
puts $file [join [lsort $spares] \n]
puts $file "# what each cluster has left: cluster, spares used, free cells by kind"
foreach cluster [lsort [array names clusters]] {
    set kinds {}
    if {![info exists left($cluster)]} {
        set left($cluster) {}
    }
    foreach kind [lsort -unique $left($cluster)] {
        lappend kinds "[llength [lsearch -all -exact $left($cluster) $kind]] $kind"
    }
    set count [expr {[info exists used_count($cluster)] ? $used_count($cluster) : 0}]
    puts $file "# $cluster used $count, free [join $kinds {, }]"
}
close $file

# the kit has one set of extraction rules, so every sign-off corner gets the
# same parasitics, under its own name
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner [split $::env(SPEF_CORNERS)] {
    write_spef $dir/${level}_$corner.spef
}
