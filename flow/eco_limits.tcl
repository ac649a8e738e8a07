source flow/settings.tcl
set ::clock_tree_built 1

# HOLD AT ONE CORNER
# The pass starts this script again in a session of the fast corner alone, which reads the stage
# just written and only times it.
if {[info exists ::env(ECO_HOLD_CORNER)]} {
    set corner $::env(ECO_HOLD_CORNER)
    open_stage $::env(ECO_TO) 1 $corner
    read_corner_parasitics $::env(ECO_HOLD_PARASITICS) $corner
    puts [format "ECO limits: %s corner, hold %.3f ns" $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay min -group_path_count 3 -digits 3
    exit
}

# LIMITS AFTER THE LAST PASS
# The ECO's fast pass repairs hold at its own corner and routes the nets that it changes anew,
# which can lengthen a net beyond a limit of the slow corner that nothing checks afterwards: on
# one base of the metal-only trial a rerouted net took a buf_1 to 308 fF against 300 at
# sign-off (run 031). The clock pins are held to the tree's own aim of 0.15 ns at the slow
# corner, which keeps them under the 150 ps that sign-off allows at typical; on that base a leaf
# net that the router had taken on a detour of some 400 um reached 150.8 ps at sign-off, with
# 0.155 ns here. This pass checks both on the finished layout and passes it on unchanged if
# neither is met. Otherwise it gives each leaf buffer over the aim the next size, repairs the
# limits, and routes anew only the nets that change, as the ECO passes do.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set tree_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

open_stage $from 1 slow
file delete $build/$to.settings
set_dont_use $dont_use_cells
read_corner_parasitics $build/$from slow

# Leaf buffers that drive a register clock pin over the aim.
set drivers {}
set pins 0
foreach inst [get_cells *] {
    if {![regexp {^sg13g2_s?dfrbp} [get_property $inst ref_name]]} continue
    set pin [get_pins -of_objects $inst -filter "is_register_clock==1"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $clock_slew_aim} continue
    incr pins
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set name [get_full_name $driver]
    if {$name ni $drivers} {
        puts [format "ECO limits: %s at %.4f ns, driven by %s (%s)" [get_full_name $pin] $slew $name \
            [get_property $driver ref_name]]
        lappend drivers $name
    }
}
puts "ECO limits: slow corner, $pins register clock pins over [format %.3f $clock_slew_aim] ns on [llength $drivers] leaf nets"

proc library_violations {} {
    set count 0
    foreach kind {max_slew max_capacitance max_fanout} {
        incr count [sta::${kind}_violation_count]
    }
    return $count
}

set limits [library_violations]
puts "ECO limits: slow corner before, $limits pins over the library's limits"
record_setting $to limits_before $limits
record_setting $to clock_leaves_before [llength $drivers]
set changed_nets {}

if {$limits > 0 || [llength $drivers] > 0} {
    remove_fillers
    set masters {}
    set places {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    set pins {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }

    global_route -start_incremental

    # SPLIT THE LARGEST LEAVES
    # A buf_16 leaf over the aim is slowed by the spread of its sinks, not by its drive (one
    # compact leaf had five flops 350 um apart). Its sinks are cut in two at the widest gap along
    # the longer side of their box, and the far group gets a buffer of the same size on the same
    # input, set at the middle of its group before legalization.
    set split_leaves [expr {![info exists ::env(ECO_SPLIT_LEAVES)] || $::env(ECO_SPLIT_LEAVES)}]
    set resized {}
    set splits {}
    foreach name $drivers {
        set inst [[block] findInst $name]
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $tree_sizes $master]
        if {$at >= 0 && $at < [llength $tree_sizes] - 1} {
            lappend resized $name [lindex $tree_sizes $at+1]
            continue
        }
        set output [$inst findITerm X]
        set sinks [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
        if {!$split_leaves || $at < 0 || [llength $sinks] < 2} {
            puts "ECO limits: $name ($master) has no larger tree buffer, left as it is"
            # The compact layout's tree must leave no such leaf (design review N4).
            if {$layout_name eq "xc_compact"} { error "ECO limits: leaf $name is $master and over the aim" }
            continue
        }

        set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -index 1 [lmap iterm $sinks {
            list $iterm [lindex [[$iterm getInst] getLocation] $axis]
        }]]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $order]} {incr i} {
            set gap [expr {[lindex $order $i 1] - [lindex $order $i-1 1]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set far [lmap pair [lrange $order $cut end] { lindex $pair 0 }]

        set split [odb::dbInst_create [block] [$inst getMaster] ${name}_split]
        set net [odb::dbNet_create [block] [[$output getNet] getName]_split]
        $net setSigType CLOCK
        [$split findITerm A] connect [[$inst findITerm A] getNet]
        [$split findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set middle [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
        $split setLocation {*}$middle
        $split setPlacementStatus PLACED
        lappend splits $split $middle
        puts [format "ECO limits: %s split, %d sinks kept and %d on %s, %.1f um apart" $name \
            [expr {[llength $sinks] - [llength $far]}] [llength $far] ${name}_split [microns $widest]]
    }
    connect_supplies

    foreach {name master} $resized {
        puts "ECO limits: $name from [[[[block] findInst $name] getMaster] getName] to $master"
        replace_cell $name $master
    }
    if {$limits > 0} { repair_design }

    # LEGAL PLACES
    # Parts of the compact array, such as the port register strips, are full to the last site, so
    # a leaf upsized there pushes a neighbour far away. Where legalization moves a cell more than
    # 50 um, each leaf upsized within 80 um of that cell's place keeps its size, every cell goes
    # back to its place, and legalization runs again. Such a leaf stays over the aim, and sign-off
    # judges its clock pins.
    set label "ECO limits"
    set edited {}
    set orients {}
    foreach inst [[block] getInsts] {
        dict set edited [$inst getName] [$inst getLocation]
        dict set orients [$inst getName] [$inst getOrient]
    }
    set leaves_kept 0
    for {set round 1} {1} {incr round} {
        lassign [legalize_changed $masters] farthest farthest_name
        if {$layout_name ne "xc_compact" || $farthest <= 50.0 || $round > 3} break
        set pushed {}
        foreach inst [[block] getInsts] {
            lassign [dict get $edited [$inst getName]] x0 y0
            lassign [$inst getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) > [dbu 50]} { lappend pushed [list $x0 $y0] }
        }
        set kept {}
        foreach {name master} $resized {
            lassign [dict get $edited $name] x y
            foreach place $pushed {
                lassign $place x0 y0
                if {abs($x - $x0) + abs($y - $y0) <= [dbu 80]} {
                    lappend kept $name
                    break
                }
            }
        }
        if {[llength $kept] == 0} break
        foreach name $kept {
            puts "ECO limits: $name keeps [dict get $masters $name], since its rows have no room"
            replace_cell $name [dict get $masters $name]
            set resized [dict remove $resized $name]
            incr leaves_kept
        }
        foreach inst [[block] getInsts] {
            $inst setOrient [dict get $orients [$inst getName]]
            $inst setLocation {*}[dict get $edited [$inst getName]]
        }
    }
    puts [format "%s: legalization moved %s by %.1f um at most" $label $farthest_name $farthest]
    record_setting $to leaves_kept $leaves_kept
    record_setting $to farthest_move_um [format %.1f $farthest]
    foreach {split middle} $splits {
        lassign $middle x0 y0
        lassign [$split getLocation] x y
        puts [format "ECO limits: %s placed %.1f um from the middle of its sinks" [$split getName] \
            [microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
    }
    if {$layout_name eq "xc_compact" && $farthest > 50.0} {
        error [format "%s: legalization moved %s by %.1f um" $label $farthest_name $farthest]
    }

    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set now [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $masters $cell] || [dict get $masters $cell] ne [[$inst getMaster] getName]
                    || [dict get $places $cell] ne [$inst getLocation]} {
                set touched 1
            }
        }
        if {!$touched} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend changed_nets $name
    }
    global_route -end_incremental
    detailed_route -output_drc $build/${to}_drc.rpt -verbose 1

    for {set round 1} {$round <= 3} {incr round} {
        set markers [drc_markers $build/${to}_drc.rpt]
        set antennas [check_antennas]
        puts "ECO limits: clean-up round $round, $markers routing markers, $antennas antenna violations"
        if {$markers == 0 && $antennas == 0} break
        if {$antennas > 0} {
            repair_antennas -ratio_margin 30
        }
        foreach name [marked_nets $build/${to}_drc.rpt] {
            set net [[block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend changed_nets $name
        }
        detailed_route -output_drc $build/${to}_drc.rpt -verbose 1
    }

    filler_placement $fill_cells
    connect_supplies
    check_placement
}
puts "ECO limits: [llength $changed_nets] nets routed anew"
record_setting $to changed_nets [llength $changed_nets]

save_stage $to

if {[llength $changed_nets] > 0} {
    set violations [detailed_route_markers $build/${to}_drc.rpt]
    set antennas [check_antennas]
    extract_corners $build/$to slow
    set limits [library_violations]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "ECO limits: slow corner after, setup %.3f ns, %d pins over the library's limits, %d routing violations, %d antenna violations" \
        $setup $limits $violations $antennas]
    record_setting $to limits $limits
    record_setting $to violations $violations
    if {$limits > 0 || $violations > 0 || $antennas > 0} {
        error "ECO limits: the repair left $limits limit, $violations routing and $antennas antenna violations"
    }
}

# HOLD AFTER THE PASS
# A resized leaf buffer moves the clock arrival of its registers, so hold is timed again at both
# corners on the layout as written. Each corner is timed in a session of its own, as at sign-off:
# with both loaded, the fast corner takes the slow corner's latency up to the clock gates. This
# session holds the slow corner, and a second one times the fast corner. Neither changes the
# database. ECO_HOLD_FLOOR raises the least hold slack allowed, for the bad case.
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0.0}]
set parasitics [expr {[llength $changed_nets] > 0 ? "$build/$to" : "$build/$from"}]
set hold(slow) [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO limits: slow corner, hold %.3f ns" $hold(slow)]
if {$hold(slow) < $hold_floor} {
    report_checks -path_delay min -group_path_count 3 -digits 3
}

set ::env(ECO_HOLD_CORNER) fast
set ::env(ECO_HOLD_PARASITICS) $parasitics
set timed [catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads [thread_count] [info script] 2>@1} output]
unset ::env(ECO_HOLD_CORNER)
if {$timed != 0 || ![regexp {ECO limits: fast corner, hold (\S+) ns} $output -> hold(fast)]} {
    puts $output
    error "ECO limits: the fast corner's hold was not timed"
}
puts [format "ECO limits: fast corner, hold %.3f ns" $hold(fast)]
if {$hold(fast) < $hold_floor} {
    puts $output
}
record_setting $to hold_slow_ns [format %.3f $hold(slow)]
record_setting $to hold_fast_ns [format %.3f $hold(fast)]

set misses {}
foreach corner {slow fast} {
    if {$hold($corner) < $hold_floor} {
        lappend misses [format "%s %.3f ns" $corner $hold($corner)]
    }
}
if {[llength $misses] > 0} {
    error [format "ECO limits: hold misses after the pass at %s, against at least %.3f ns" [join $misses " and "] $hold_floor]
}
