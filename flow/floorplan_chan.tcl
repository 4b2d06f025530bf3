source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $level_dir/synth/synth.v
link_design $level
read_constraints func
set_dont_use [concat $dont_use $level_dont_use($level)]
set block [ord::get_db_block]

# outline from the scan netlist
set logic_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set logic_area [expr {$logic_area + [master_area $master]}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# frozen outline, with the share of it that the netlist would take at the growth allowed
lassign [frozen_outline] core_width core_height die_width die_height
lassign $core_margin margin_x margin_y
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
set taps [expr {round($core_height / $row_height) * (ceil($core_width / $tap_step) + 1)}]
puts [format "outline: cells %.1f um2, scan swap %.1f um2, growth %.0f%%, macros %.1f um2, about %.0f taps" \
    $logic_area $scan_area [expr {100 * $growth}] $macro_area $taps]
puts [format "outline: core %.3f x %.3f um = %.1f um2, die %.3f x %.3f um = %.1f um2, %.1f%% of the core at the target growth" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100 * (($logic_area + $scan_area) * (1.0 + $growth) + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set_tracks

# macros
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set m4_pitch 0.048

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# the history file takes the samples at the west edge, its pins face east
set history [one_macro fakeregfile_64x64]
place_macro -macro_name [$history getName] -location [list $core_x1 $core_y1] -orientation MY -exact

# the tap file sits on the south edge between the FFE and the error path
set taps_file [one_macro fakeregfile_32x46]
lassign [macro_size $taps_file] width height
set x [snap_down [expr {($core_x1 + $core_x2) / 2.0}] $width_step]
place_macro -macro_name [$taps_file getName] -location [list $x $core_y1] -orientation R0 -exact

# the sine table sits at the east edge beside the derotator and the NCO
set sine [one_macro fakeram7_256x32]
lassign [macro_size $sine] width height
set y [snap_down [expr {$core_y2 - $height}] $m4_pitch]
place_macro -macro_name [$sine getName] -location [list [expr {$core_x2 - $width}] $y] -orientation R0 -exact

# rows, taps and hold room
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_row_taps
foreach macro [block_instances] {
    hold_room $macro
}

# pins
check_port_groups
array set edges $port_edges($level)
array set layers $pin_layers($level)

place_pin -pin_name clk -layer $layers(vertical) -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching $edges(west)] -region left:*
set_io_pin_constraint -pin_names [ports_matching $edges(east)] -region right:*
set_io_pin_constraint -pin_names [ports_matching rst_n] -region top:*

# each chain's ports sit below the quarter of the core that it runs through
set quarter [expr {$core_width / $scan_chains($level)}]
for {set chain 0} {$chain < $scan_chains($level)} {incr chain} {
    set x1 [expr {$core_x1 + $chain * $quarter}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [edge_span bottom $x1 [expr {$x1 + $quarter}]]
}
set_io_pin_constraint -pin_names $scan_enable -region bottom:*

# no pins behind the macros
set excluded {}
foreach macro [block_instances] {
    set box [$macro getBBox]
    set x1 [expr {[um [$box xMin]] - $macro_halo}]
    set x2 [expr {[um [$box xMax]] + $macro_halo}]
    set y1 [expr {[um [$box yMin]] - $macro_halo}]
    set y2 [expr {[um [$box yMax]] + $macro_halo}]
    if {$x1 <= $core_x1} {
        lappend excluded -exclude [edge_span left $y1 $y2]
    }
    if {$x2 >= $core_x2} {
        lappend excluded -exclude [edge_span right $y1 $y2]
    }
    if {$y1 <= $core_y1} {
        lappend excluded -exclude [edge_span bottom $x1 $x2]
    }
    if {$y2 >= $core_y2} {
        lappend excluded -exclude [edge_span top $x1 $x2]
    }
}
place_pins -hor_layers $layers(horizontal) -ver_layers $layers(vertical) \
    -min_distance $pin_min_distance -min_distance_in_tracks {*}$excluded

connect_supplies
finish_stage floorplan 1
