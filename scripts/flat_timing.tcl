source [file join [file dirname [info script]] check_common.tcl]

set view [env_or VIEW flat]
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set name flat-timing-$view-$corner-$mode
set top_netlist [env_or TOP_NETLIST ""]
set chan_netlist [env_or CHAN_NETLIST ""]
set top_spef [env_or TOP_SPEF ""]
set chan_spef [env_or CHAN_SPEF ""]
set without_wires [env_or NO_SPEF 0]

# libraries of the corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
foreach lib [liberty_files] {
    read_liberty $lib
}
# the top alone times each partition by its view
if {$view eq "creq_top"} {
    set chan_view [env_or CHAN_VIEW ""]
    set chan_lef [env_or CHAN_LEF ""]
    require_file $name $chan_view
    require_file $name $chan_lef
    read_lef $chan_lef
    read_liberty $chan_view
}

# netlists
if {$view in {flat creq_top}} {
    require_file $name $top_netlist
    read_verilog $top_netlist
}
if {$view in {flat creq_chan}} {
    require_file $name $chan_netlist
    read_verilog $chan_netlist
}
link_design -hier [expr {$view eq "creq_chan" ? "creq_chan" : "creq_top"}]

set clock_tree_built [has_clock_tree]
set sdc $constraints_dir/$level.$mode.sdc
require_file $name $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics, each partition's under its instance
set partitions {}
if {$view eq "flat"} {
    set file [open $top_netlist]
    set partitions [lmap {match inst} [regexp -all -inline -line {^\s*creq_chan\s+(\S+)\s*\(} [read $file]] {set inst}]
    close $file
    if {![llength $partitions]} {
        cannot_run $name "$top_netlist instantiates no creq_chan"
    }
}
set spefs {}
if {$view in {flat creq_top}} {
    lappend spefs $top_spef ""
}
if {$view eq "creq_chan"} {
    lappend spefs $chan_spef ""
}
foreach inst $partitions {
    lappend spefs $chan_spef $inst
}
set read 0
set skipped 0
foreach {spef path} $spefs {
    if {$without_wires && ($spef eq "" || ![file exists $spef])} {
        incr skipped
        continue
    }
    require_file $name $spef
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    incr read
}
set parasitics [expr {!$skipped ? "spef" : $read ? "spef in part" : "no wires"}]

# a SPEF read under the wrong instance leaves its nets without wires
set annotated "no annotation"
if {$read} {
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        cannot_run $name "cannot read the parasitic annotation report"
    }
    # an output that drives no net (a spare gate's, an adder's unused carry)
    # has no wire to annotate
    set unannotated 0
    set open 0
    set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1]
    foreach line [split $listing \n] {
        set pin_name [string trim $line]
        if {$pin_name eq ""} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            cannot_run $name "the annotation report lists $pin_name, which is no pin"
        }
        if {[llength [get_nets -quiet -of_objects $pin]]} {
            incr unannotated
        } else {
            incr open
        }
    }
    if {$unannotated + $open != $listed} {
        cannot_run $name "the annotation report lists [expr {$unannotated + $open}] drivers, not $listed"
    }
    puts "$listed drivers without parasitics, $open of them on no net"
    set nets [llength [get_nets -hierarchical *]]
    if {!$skipped && $unannotated > 0.01 * $nets} {
        cannot_run $name "$unannotated of $nets nets have no parasitics"
    }
    set annotated "$unannotated drivers on a net without parasitics, $open on no net"
}

# slack, paths and latency
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report [open $check_dir/$view.$corner.$mode.rpt w]
puts $report "$view at $corner, $mode mode, $parasitics, $annotated"
close $report
tee -append -file $check_dir/$view.$corner.$mode.rpt -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -append -file $check_dir/$view.$corner.$mode.rpt -quiet {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}

proc partition_of {pin} {
    set head [lindex [split $pin /] 0]
    return [expr {$head in $::partitions ? $head : $::level}]
}
foreach line [latency_lines partition_of] {
    puts "LATENCY $line"
}
puts [format "TIMING %s %s %s %.1f %.1f %.1f %.1f %s" $view $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns [string map {" " _} $parasitics]]
verdict $name 1 [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %s, %s" $setup_wns $setup_tns $hold_wns $hold_tns $parasitics $annotated]
