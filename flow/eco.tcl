source flow/settings.tcl
set ::clock_tree_built 1
# Two passes, one corner each: the slow one repairs setup, limits and hold at that corner, the
# fast one hold at its own. With both corners loaded, the fast corner takes the slow corner's
# latency up to each clock gate and repairs hold misses that sign-off does not see.
set corner $::env(ECO_CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
open_stage $from 1 $corner
file delete $build/$to.settings
set_dont_use $dont_use_cells
set_data_transition
set_ram_hold_margin

# ROUTED PARASITICS
# The fill stage extracted them. Extracting here would drop the router's patches from the database
# that this stage writes.
read_corner_parasitics $build/$from $corner

proc limit_violations {} {
    set count 0
    foreach kind {max_slew max_capacitance max_fanout} {
        incr count [sta::${kind}_violation_count]
    }
    return $count
}

proc eco_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [limit_violations]
}

# SETUP MARGIN
# The stage starts from extracted parasitics, so the margin only covers the nets that it routes
# anew and the gap to sign-off. On release 1.0 the stage ended at +0.315 ns and sign-off read
# +0.338 ns on the same layout (run 025), so 0.1 ns leaves four times that gap.
set setup_margin 0.1

lassign [eco_figures] setup hold limits
set setup_wanted [expr {$corner eq "slow" && $setup < $setup_margin}]
puts [format "ECO: %s corner before, setup %.3f ns, hold %.3f ns with the RAM margin, %d limit violations" $corner $setup $hold $limits]
record_setting $to setup_before_ns [format %.3f $setup]
record_setting $to hold_before_ns [format %.3f $hold]
record_setting $to limits_before $limits
set changed_nets {}

# Hold below the repair's own margin is repaired here too, since the flow and sign-off differ by
# up to 0.02 ns on extracted parasitics.
if {$setup_wanted || $hold < $hold_margin || $limits > 0} {
    # REPAIR
    # Fill cells make way for the repair and come back afterwards.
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
    if {$limits > 0} { repair_design }
    if {$setup_wanted} { repair_timing -setup -setup_margin $setup_margin }
    repair_timing -hold -hold_margin $hold_margin

    # LEGAL PLACES
    set label ECO
    lassign [legalize_changed $masters] farthest farthest_name
    puts [format "%s: legalization moved %s by %.1f um at most" $label $farthest_name $farthest]
    record_setting $to farthest_move_um [format %.1f $farthest]
    if {$layout_name eq "xc_compact" && $farthest > 50.0} {
        error [format "%s: legalization moved %s by %.1f um" $label $farthest_name $farthest]
    }

    # WIRES OF CHANGED NETS
    # A net whose pins changed, or whose cells moved or changed master, loses its wires and is
    # routed anew.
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

    # ROUTING
    detailed_route -output_drc $build/${to}_drc.rpt -verbose 1

    # CLEAN-UP ROUNDS
    # Rerouted long nets can break the antenna rules again, and a few cut-spacing markers can stay
    # beside the RAM grid. Diodes go where the antenna check asks, the nets named in the markers
    # lose their wires, and the router runs again, up to three times.
    for {set round 1} {$round <= 3} {incr round} {
        set markers [drc_markers $build/${to}_drc.rpt]
        set antennas [check_antennas]
        puts "ECO: clean-up round $round, $markers routing markers, $antennas antenna violations"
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

    # FILL
    filler_placement $fill_cells
    connect_supplies
    check_placement
}
puts "ECO: [llength $changed_nets] nets routed anew"
record_setting $to changed_nets [llength $changed_nets]

save_stage $to

# CHECKS AND TIMING
set violations [detailed_route_markers $build/${to}_drc.rpt]
set antennas [check_antennas]
extract_corners $build/$to $corner
lassign [eco_figures] setup hold limits
clear_ram_hold_margin
report_stage_timing $build/${to}_timing.rpt $corner
set sdc_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: %s corner after, setup %.3f ns, hold %.3f ns (%.3f with the RAM margin), %d limit violations, %d routing violations, %d antenna violations" \
    $corner $setup $sdc_hold $hold $limits $violations $antennas]
record_setting $to setup_ns [format %.3f $setup]
record_setting $to hold_ns [format %.3f $sdc_hold]
record_setting $to limits $limits
record_setting $to violations $violations
record_setting $to antenna_violations $antennas
set ram_cells [ram_hold_cells_now]
puts "ECO: $ram_cells hold cells on RAM inputs in the final layout"
record_setting $to ram_hold_cells $ram_cells
