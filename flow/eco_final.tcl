source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_settings.tcl

# the spliced layout of the change, as the final stage writes a level
set eco_dir $::env(ECO_DIR)
set dir $eco_dir/final
file mkdir $dir

read_corner_libraries $repair_corners
read_def $eco_dir/route/eco.def
read_tree_constraints
set block [ord::get_db_block]

# a layout read from DEF takes the technology LEF's layers, which carry no
# resistance: the layer figures of the flow's earlier stages are set again
source $kit_dir/setRC.tcl
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $upper_layer_resistance($layer)
}
connect_supplies

check_constrained
check_macros
check_supplies
check_spares final
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $dir/final.v

# stream out with the kit's cell layouts and the partition's own
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {string cat $kit_dir/lef/$macro.lef}]]
set gds_files [glob $kit_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set command [list $python [file dirname [info script]]/gds_merge.py --def $dir/final.def --top $level \
    --tech $kit_dir/KLayout/asap7.lyt --allow-empty {fake(ram|regfile).*} --output $dir/final.gds \
    --lef $build_dir/creq_chan/views/creq_chan.lef --block $build_dir/creq_chan/final/final.gds]
foreach lef $lefs {
    lappend command --lef $lef
}
foreach gds $gds_files {
    lappend command --gds $gds
}
if {[catch {exec {*}$command 2>@1} log]} {
    puts $log
    stage_failed "the GDS merge failed"
}
puts $log

# reports on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_reports $dir/timing.rpt $repair_corners

# the change's own paths, through the cells that it adds and the spare flops
# that it puts to use, for the run record
set handle [open $eco_dir/place/added.txt]
set cells [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(ECO_CELL_MAP)]
foreach line [split [read $handle] \n] {
    if {[string match spare_* $line]} {
        lappend cells [lindex $line 0]
    }
}
close $handle
set outputs [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
tee -file $dir/new_paths.rpt -quiet [list report_checks -path_delay max -corner SS -through $outputs \
    -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -format end -digits 1]
tee -file $dir/new_paths.rpt -append -quiet [list report_checks -path_delay min -corner FF -through $outputs \
    -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -format end -digits 1]
tee -file $dir/new_paths.rpt -append -quiet [list report_checks -path_delay max -corner SS -through $outputs \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
tee -file $dir/new_paths.rpt -append -quiet [list report_checks -path_delay min -corner FF -through $outputs \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
write_summary $dir/summary.txt [concat [cell_figures] [timing_figures $repair_corners]]
