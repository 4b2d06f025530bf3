source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_db $level_dir/floorplan/floorplan.odb
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]

# swap flops for their scan twins
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    stage_failed "no port $scan_enable"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable
}
set flops {}
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin ne ""} {
        lappend flops $inst $twin
    }
}
foreach {inst twin} $flops {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }

    # each flop shifts from itself until the chains are stitched after placement
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [output_net $flop QN]
}
puts "swapped [expr {[llength $flops] / 2}] flops for scan flops"

# only the reset synchronizers' flops and the clock gates stay unscanned
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match SDFH* [$master getName]]} {
        continue
    }
    if {![string match DFFASRHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend outside "[$inst getName] ([$master getName])"
    }
}
if {$outside ne {}} {
    stage_failed "[llength $outside] flops have no scan twin: [lrange $outside 0 9]"
}

connect_supplies
finish_stage scan
