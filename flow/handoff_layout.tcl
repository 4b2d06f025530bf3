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
read_db $level_dir/final/final.odb

# netlist for lvs, with taps, fill and supplies
write_verilog -include_pwr_gnd $dir/${level}_lvs.v

# spare cells for a metal-only change, by cluster
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend spares [format "%-28s %-22s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [um $x] [um $y] [$inst getOrient]]
    }
}
if {![llength $spares]} {
    stage_failed "no spare cells in $level"
}
set file [open $dir/${level}_spares.txt w]
puts $file "# spare cells of $level: instance, cell, lower left x and y in um, orientation"
puts $file [join [lsort $spares] \n]
close $file

# the kit has one set of extraction rules, so every sign-off corner gets the
# same parasitics, under its own name
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner [split $::env(SPEF_CORNERS)] {
    write_spef $dir/${level}_$corner.spef
}
