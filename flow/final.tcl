source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_corner_libraries $repair_corners
read_db $level_dir/recover/recover.odb
read_tree_constraints
set block [ord::get_db_block]
set dir [stage_dir final]

finish_stage final 1
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $dir/final.v

# stream out with the kit's cell layouts
# the memories have no layout in the kit and stay black boxes
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters {string cat $kit_dir/lef/$macro.lef}]]
set gds_files [glob $kit_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set command [list $python [file dirname [info script]]/gds_merge.py --def $dir/final.def --top $level \
    --tech $kit_dir/KLayout/asap7.lyt --allow-empty {fake(ram|regfile).*} --output $dir/final.gds]
foreach lef $lefs {
    lappend command --lef $lef
}
foreach gds $gds_files {
    lappend command --gds $gds
}
if {$level eq "creq_top"} {
    lappend command --lef $build_dir/creq_chan/views/creq_chan.lef --block $build_dir/creq_chan/final/final.gds
}
if {[catch {exec {*}$command 2>@1} log]} {
    puts $log
    stage_failed "the GDS merge failed"
}
puts $log

# reports on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_reports $dir/timing.rpt $repair_corners
set routed [read_summary $level_dir/route/summary.txt]
set mended [read_summary $level_dir/eco/summary.txt]
write_summary $dir/summary.txt [concat [cell_figures] [timing_figures $repair_corners] \
    [list overflow [dict get $routed overflow] drc_markers [dict get $mended drc_markers]]]
