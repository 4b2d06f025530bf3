source [file dirname [info script]]/settings.tcl
# the north block of release 1.2.1's top: the change's routed nets in colour
# over release 1.1's wiring on M2 and M3, the new cells and used spares
# selected
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_lef $build_dir/creq_chan/abstract/creq_chan.lef
read_def $eco_dir/final/final.def

gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set handle [open $eco_dir/route/touched.txt]
foreach name [split [string trim [read $handle]] \n] {
    select -type Net -name $name -highlight 0
}
close $handle
set handle [open $eco_dir/place/added.txt]
foreach name [split [string trim [read $handle]] \n] {
    select -type Inst -name $name -highlight 1
}
close $handle
set handle [open $::env(ECO_CELL_MAP)]
foreach line [split [read $handle] \n] {
    if {[string match spare_* $line]} {
        select -type Inst -name [lindex $line 0] -highlight 1
    }
}
close $handle
save_image -area {55 318 182 366} -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}] $eco_dir/final/eco.png
