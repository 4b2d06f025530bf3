source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_settings.tcl

# the touched nets alone are routed: the router rips up and moves neighbours
# whatever their wire type, so every other net's wiring is made special
# wiring here, which it treats as fixed shapes, and only the touched nets'
# new wiring is taken back into the layout afterwards
set eco_dir $::env(ECO_DIR)
set dir $eco_dir/route
file mkdir $dir

read_db $eco_dir/connect/connect.odb
set block [ord::get_db_block]
set handle [open $eco_dir/connect/touched.txt]
array set touched {}
foreach name [split [string trim [read $handle]] \n] {
    set touched($name) 1
}
close $handle

# held nets
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[info exists touched([$net getName])]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    # a net of one pin has no wiring and stays as it is
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held: $held nets, $shapes shapes as special wiring; [array size touched] nets to route"

# the change's layers
set_routing_layers -signal [lindex $eco_layers 0]-[lindex $eco_layers end]
set_global_routing_layer_adjustment [lindex $eco_layers 0]-[lindex $eco_layers end] $eco_layer_adjustment
tee -variable log [list global_route -congestion_report_file $dir/congestion.rpt -verbose]
tee -variable log [list detailed_route -output_drc $dir/drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $eco_layers 0] -top_routing_layer [lindex $eco_layers end]]
set markers [router_markers $log]
if {$markers > 0} {
    stage_failed "the router leaves $markers violations, see $dir/drc.rpt"
}
write_def $dir/scratch.def
