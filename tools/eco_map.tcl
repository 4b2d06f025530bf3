set patch [lindex $argv 0]
set out [lindex $argv 1]
set cells [lrange $argv 2 end]
set grade_dir build/grade
set_thread_count 1

# the regular flavour at SS, and only the kinds named; ECO_MAP_LIBS may
# name other copies of the library
source $grade_dir/grade.tcl
if {[info exists env(ECO_MAP_LIBS)]} {
    read_liberty {*}$env(ECO_MAP_LIBS)
} else {
    read_liberty {*}$grade_libs_SS_RVT
}
set_dont_use *
foreach cell $cells {
    unset_dont_use ${cell}_ASAP7_75t_R
}

read_rtl -top eco_patch $patch
link_design eco_patch
set seed [expr {[info exists env(ECO_MAP_SEED)] ? $env(ECO_MAP_SEED) : 0}]
synthesize -effort high -goal area -seed $seed

report_cell_usage > [file rootname $out].cells.rpt
write_netlist -flat -noattr $out
