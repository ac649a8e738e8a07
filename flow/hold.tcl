source flow/settings.tcl
set ::clock_tree_built 1
set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
open_stage $stage 1 $corner
set_dont_use $dont_use_cells
set_data_transition
set_ram_hold_margin

# PARASITICS
# One corner is loaded, so each gated branch takes its own corner's latency, as at sign-off.
set routed [expr {$stage ne "6_cts"}]
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# HOLD REPAIR
set before_hold [instance_names]
if {$routed} { global_route -start_incremental }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {$routed} { global_route -end_incremental }
check_placement
connect_supplies
set hold_cells [expr {[llength [[block] getInsts]] - [dict size $before_hold]}]
set ram_cells [llength [ram_hold_cells $before_hold]]

# FIGURES
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
clear_ram_hold_margin
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Hold: %s at the %s corner, hold %.3f ns before and %.3f ns after, %d cells added, %d of them on RAM inputs, setup %.3f ns" \
    $stage $corner $hold_before $hold $hold_cells $ram_cells $setup]
record_setting $stage hold_${corner}_before_ns [format %.3f $hold_before]
record_setting $stage hold_${corner}_ns [format %.3f $hold]
record_setting $stage hold_cells_$corner $hold_cells
record_setting $stage ram_hold_cells_$corner $ram_cells

save_stage $stage
