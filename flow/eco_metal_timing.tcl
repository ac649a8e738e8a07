source flow/settings.tcl
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
set stage $::env(ECO_STAGE)

# One corner a session, from the stage's own extraction.
open_stage $stage 1 $corner
read_corner_parasitics $build/$stage $corner
report_stage_timing $build/${stage}_timing_$corner.rpt $corner
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# LIMITS
# The stage cannot add cells, so a changed net is held to the library's limits, which sign-off
# judges, and the flow's own transition aim of 0.8 ns is only counted.
set file [open $build/${stage}_nets.txt]
set routed {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind name
    if {$kind ne "moved"} { dict set routed [string map {\\ {}} $name] 1 }
}
close $file

proc changed_violators {} {
    global routed
    sta::with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set found {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $routed [string map {\\ {}} [get_full_name $net]]]} { lappend found $name }
    }
    return $found
}
set library_limits [changed_violators]
set_data_transition
set flow_limits [changed_violators]
puts [format "ECO timing: %s corner, setup %.3f ns, hold %.3f ns, %d pins of changed nets over the library's limits, %d over %.1f ns of transition" \
    $corner $setup $hold [llength $library_limits] [llength $flow_limits] $data_transition]

# CHANGED PATHS
# Every cell that the change rewired, the flops among them by their D pin.
set file [open $build/${stage}_cells.txt]
set names [split [string trim [read $file]] \n]
close $file
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} { error "[llength $names] rewired cells listed, [llength $cells] found" }

proc worst {paths} {
    if {![llength $paths]} { return inf }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
set pins [get_pins -of_objects $cells]
set through_setup [worst [find_timing_paths -through $pins -path_delay max]]
set through_hold [worst [find_timing_paths -through $pins -path_delay min]]
puts [format "ECO timing: %s corner, paths through the %d rewired cells, setup %.3f ns, hold %.3f ns" \
    $corner [llength $names] $through_setup $through_hold]

set report [open $build/${stage}_endpoints_$corner.txt w]
foreach name $names {
    set pin [get_pins -quiet $name/D]
    if {$pin eq "" || [get_pins -quiet $name/CLK] eq ""} continue
    set endpoint_setup [worst [find_timing_paths -to $pin -path_delay max]]
    set endpoint_hold [worst [find_timing_paths -to $pin -path_delay min]]
    puts $report [format "%s/D setup %.3f hold %.3f" $name $endpoint_setup $endpoint_hold]
    puts [format "ECO timing: %s corner, %s/D setup %.3f ns, hold %.3f ns" $corner $name $endpoint_setup $endpoint_hold]
}
close $report

# MARGINS
# The flow's margins for a change on a routed layout, 0.1 ns of setup at the slow corner and the
# hold margin at both. The stage cannot add cells, so a miss stops the build.
set setup_margin [expr {$corner eq "slow" ? 0.1 : 0.0}]
if {$setup < $setup_margin || $hold < $hold_margin || [llength $library_limits] > 0} {
    error "the metal change misses the margins at the $corner corner"
}
record_setting $stage setup_${corner}_ns [format %.3f $setup]
record_setting $stage hold_${corner}_ns [format %.3f $hold]
record_setting $stage library_limits_$corner [llength $library_limits]
record_setting $stage transitions_over_aim_$corner [llength $flow_limits]
