source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_settings.tcl

# the metal-only change: release 1.1's routed top, rewired by the spare map
set eco_dir $::env(ECO_DIR)
set spare_map $::env(ECO_SPARE_MAP)
set dir $eco_dir/connect
file mkdir $dir

read_corner_libraries $repair_corners
read_db $level_dir/final/final.odb
set block [ord::get_db_block]

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net* $name]} {
            stage_failed "the spare map names $name, which is neither a net of the layout nor a new eco_net"
        }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# every net whose pins change, for the router
array set touched {}

# the spares and their tie nets are dont_touch; each is freed for its edit
# and held again after it
proc move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stage_failed "[$inst getName] has no pin $pin"
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set ::touched([$old getName]) 1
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
    set ::touched($name) 1
}

# spares and rewired pins
set handle [open $spare_map]
set used 0
set rewired 0
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split [string trim $line]]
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
    lassign $words name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        stage_failed "the spare map's $name $master is not in the layout"
    }
    foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
            continue
        }
        move_pin $inst $pin $net
    }
    incr used
}
close $handle

# a new net has one driver and some load, and a tie net keeps its tie cell
set errors {}
foreach name [array names touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
        lappend errors "$name has $drivers drivers"
    }
    if {$loads == 0} {
        if {[string match eco_net* $name]} {
            lappend errors "$name drives nothing"
        } elseif {![string match spare_*_high $name] && ![string match spare_*_low $name]} {
            lappend unloaded $name
        }
    }
}
# an old gate whose only load moved to a mend is left in place, driving nothing
set unloaded [expr {[info exists unloaded] ? $unloaded : {}}]
foreach name $unloaded {
    puts "left driving nothing: $name"
}
if {$errors ne {}} {
    stage_failed "[llength $errors] nets badly joined: [lrange $errors 0 9]"
}

set handle [open $dir/touched.txt w]
puts $handle [join [lsort [array names touched]] \n]
close $handle
puts "spare map: $used spares used, $rewired gate pins moved, [llength [array names touched]] nets to route"

check_spares eco
write_db $dir/connect.odb
write_def $dir/connect.def
