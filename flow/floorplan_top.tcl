source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $level_dir/synth/synth.v
link_design $level
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]

# partitions, north to south
set partitions {}
foreach entry [lsort -dictionary -index 0 [lmap inst [find_macro creq_chan] {list [$inst getName] $inst}]] {
    lappend partitions [lindex $entry 1]
}
if {[llength $partitions] != 4} {
    stage_failed "expected four creq_chan instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# outline from the column of partitions
set m4_pitch 0.048
set step [expr {$m4_pitch * ceil(($partition_height + $partition_gap) / $m4_pitch - 1e-9)}]
set gap [expr {$step - $partition_height}]
lassign $core_margin margin_x margin_y
set west [expr {$width_step * ceil($west_strip / $width_step - 1e-9)}]
set east [expr {$width_step * ceil($east_channel / $width_step - 1e-9)}]
set core_width [expr {$west + $partition_width + $east}]
set column_height [expr {3 * $step + $partition_height}]
set core_height [expr {$height_step * ceil(($column_height + $north_block) / $height_step - 1e-9)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
lassign [frozen_outline] frozen_width frozen_height
if {abs($core_width - $frozen_width) > 1e-6 || abs($core_height - $frozen_height) > 1e-6} {
    stage_failed [format "the column of partitions needs a core of %.3f x %.3f um, the frozen outline is %.3f x %.3f um" \
        $core_width $core_height $frozen_width $frozen_height]
}
puts [format "outline: partitions %.3f x %.3f um, channels %.3f um, west strip %.3f um, east channel %.3f um, north block %.3f um" \
    $partition_width $partition_height $gap $west $east [expr {$core_height - $column_height}]]
puts [format "outline: core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um = %.1f um2" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set_tracks

set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

# one column in the same orientation, u_chan0 at the north
set column_x [expr {$core_x1 + $west}]
set index 0
foreach partition $partitions {
    set y [expr {$core_y1 + (3 - $index) * $step}]
    place_macro -macro_name [$partition getName] -location [list $column_x $y] -orientation R0 -exact
    incr index
}

# memories of the lock engine at the two ends of the north block, pins inwards
set means [one_macro fakeram7_256x32]
set height [um [[$means getMaster] getHeight]]
place_macro -macro_name [$means getName] -orientation MY -exact \
    -location [list $core_x1 [snap_down [expr {$core_y2 - $height}] $m4_pitch]]

set locked [one_macro fakeram7_128x64]
set width [um [[$locked getMaster] getWidth]]
set height [um [[$locked getMaster] getHeight]]
place_macro -macro_name [$locked getName] -orientation R0 -exact \
    -location [list [expr {$core_x2 - $width}] [snap_down [expr {$core_y2 - $height}] $m4_pitch]]

# the top's own logic is fenced into the north block; port buffers and
# repeaters join no group and go where their nets run
set north_y [expr {[[[lindex $partitions 0] getBBox] yMax] + [dbu $partition_halo]}]
set region [odb::dbRegion_create $block north_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $north_y [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
    }
}
puts "fenced [llength [$group getInsts]] cells into the north block"

# the mouth of the east channel
# all four partitions' buses turn into the north block over u_chan0's north-east
# corner, where global routing asked 119% of what detailed routing can fill and
# repair's buffers then failed the slew limit on detours; global placement
# leaves the corner to the wires and to repair's buffers, and the blockage is
# soft because the corner's taps are fixed
set chan0_box [[lindex $partitions 0] getBBox]
set mouth [list [um [expr {[$chan0_box xMax] - [dbu $mouth_overlap]}]] [um $north_y] \
    [um [$core xMax]] [um [expr {$north_y + [dbu $mouth_depth]}]]]
create_blockage -region $mouth -soft
puts "mouth of the east channel at $mouth, kept clear by global placement"

# rows, taps and hold room; the strips and channels are short rows that
# the stock tap step would leave without taps
foreach macro [list $means $locked] {
    odb::dbBox_create $macro {*}[lrepeat 4 [dbu $macro_halo]]
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
place_row_taps
foreach macro [list $means $locked] {
    hold_room $macro
}

# pins
check_port_groups
array set edges $port_edges($level)
array set layers $pin_layers($level)

# samples and symbols run straight across to their own partition
set index 0
foreach partition $partitions {
    set box [$partition getBBox]
    set span [list [um [$box yMin]] [um [$box yMax]]]
    set_io_pin_constraint -pin_names [ports_matching ch${index}_smp_*] -region [edge_span left {*}$span]
    set_io_pin_constraint -pin_names [ports_matching ch${index}_sym_*] -region [edge_span right {*}$span]
    incr index
}
set_io_pin_constraint -pin_names [ports_matching $edges(north)] -region top:*
set_io_pin_constraint -pin_names [ports_matching $edges(south)] -region bottom:*

set excluded {}
foreach macro [list $means $locked] {
    set box [$macro getBBox]
    set x1 [expr {[um [$box xMin]] - $macro_halo}]
    set x2 [expr {[um [$box xMax]] + $macro_halo}]
    set y1 [expr {[um [$box yMin]] - $macro_halo}]
    lappend excluded -exclude [edge_span top $x1 $x2]
    if {$x1 <= $core_x1} {
        lappend excluded -exclude [edge_span left $y1 $die_height]
    } else {
        lappend excluded -exclude [edge_span right $y1 $die_height]
    }
}
place_pins -hor_layers $layers(horizontal) -ver_layers $layers(vertical) \
    -min_distance $pin_min_distance -min_distance_in_tracks {*}$excluded

# a release that keeps an earlier one's abstract puts each signal pin back
# where that release has it, since the pin placer follows the netlist
if {[info exists frozen_pins($level)]} {
    set file [open $frozen_pins($level)]
    set placed 0
    while {[gets $file line] >= 0} {
        if {![regexp {^shape (\S+) (M\d) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line -> name layer x1 y1 x2 y2]
            || [$block findBTerm $name] eq "NULL" || [[$block findBTerm $name] getSigType] ne "SIGNAL"} {
            continue
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    close $file
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {$placed != $signals} {
        stage_failed "$frozen_pins($level) places $placed of the level's signal pins"
    }
    puts "$placed pins where $frozen_pins($level) puts them"
}

connect_supplies
finish_stage floorplan 1
