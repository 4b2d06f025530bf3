source [file dirname [info script]]/settings.tcl
# the session keeps its own -threads, not the count of the settings
set threads [thread_count]
source [file dirname [info script]]/common.tcl

# one corner a session, as for the partition's views
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni $view_corners} {
    stage_failed "VIEW_CORNER must be one of $view_corners"
}
if {![info exists ::env(HANDOFF_DIR)]} {
    stage_failed "HANDOFF_DIR is not set"
}
set corner $::env(VIEW_CORNER)
set dir $::env(HANDOFF_DIR)
file mkdir $dir

read_corner_libraries [list $corner]
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$level_dir/final/final.odb"}]

set views_without_driver 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing

if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers $dir/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $dir/${level}_$corner.lib
foreach {name value} [timing_figures [list $corner]] {
    puts "$name $value"
}
