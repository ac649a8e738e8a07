source flow/settings.tcl
set ::clock_tree_built 1
open_stage 9_fill 1 {slow fast}
file delete $build/10_eco.settings
set_dont_use $dont_use_cells
set_ram_hold_margin

# ROUTED PARASITICS
# The fill stage extracted them. Extracting here would drop the router's patches from the database
# that this stage writes.
read_corner_parasitics $build/9_fill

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
# Detailed routing has read up to 0.5 ns worse than global routing on the crossbar's select paths,
# whose weak gates drive wires that the router lengthened, so the stage repairs every path that
# meets the clock by less than 0.3 ns on the extracted parasitics.
set setup_margin 0.3

lassign [eco_figures] setup hold limits
puts [format "ECO: before, setup %.3f ns, hold %.3f ns with the RAM margin, %d limit violations" $setup $hold $limits]
record_setting 10_eco setup_before_ns [format %.3f $setup]
record_setting 10_eco hold_before_ns [format %.3f $hold]
record_setting 10_eco limits_before $limits
set changed_nets {}

if {$setup < $setup_margin || $hold < 0 || $limits > 0} {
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
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
    repair_timing -hold -hold_margin $hold_margin

    # LEGAL PLACES
    # Cells that kept their master are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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
    detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1

    # CLEAN-UP ROUNDS
    # Rerouted long nets can break the antenna rules again, and a few cut-spacing markers can stay
    # beside the RAM grid. Diodes go where the antenna check asks, the nets named in the markers
    # lose their wires, and the router runs again, up to three times.
    for {set round 1} {$round <= 3} {incr round} {
        set markers [drc_markers $build/10_eco_drc.rpt]
        set antennas [check_antennas]
        puts "ECO: clean-up round $round, $markers routing markers, $antennas antenna violations"
        if {$markers == 0 && $antennas == 0} break
        if {$antennas > 0} {
            repair_antennas -ratio_margin 30
        }
        foreach name [marked_nets $build/10_eco_drc.rpt] {
            set net [[block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend changed_nets $name
        }
        detailed_route -output_drc $build/10_eco_drc.rpt -verbose 1
    }

    # FILL
    filler_placement $fill_cells
    connect_supplies
    check_placement
}
puts "ECO: [llength $changed_nets] nets routed anew"
record_setting 10_eco changed_nets [llength $changed_nets]

save_stage 10_eco

# CHECKS AND TIMING
set violations [detailed_route_markers $build/10_eco_drc.rpt]
set antennas [check_antennas]
extract_corners $build/10_eco
lassign [eco_figures] setup hold limits
clear_ram_hold_margin
report_stage_timing $build/10_eco_timing.rpt
set sdc_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, setup %.3f ns, hold %.3f ns (%.3f with the RAM margin), %d limit violations, %d routing violations, %d antenna violations" \
    $setup $sdc_hold $hold $limits $violations $antennas]
record_setting 10_eco setup_ns [format %.3f $setup]
record_setting 10_eco hold_ns [format %.3f $sdc_hold]
record_setting 10_eco limits $limits
record_setting 10_eco violations $violations
record_setting 10_eco antenna_violations $antennas
set ram_cells [ram_hold_cells_now]
puts "ECO: $ram_cells hold cells on RAM inputs in the final layout"
record_setting 10_eco ram_hold_cells $ram_cells
