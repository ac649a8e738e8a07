source flow/settings.tcl
set ::clock_tree_built 1
open_stage 6_cts 1 {slow fast}
file delete $build/7_route.settings
set_dont_use $dont_use_cells
set_data_transition
set_ram_hold_margin

# LAYERS
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Only the first route is made in full. Later changes are routed incrementally, since a full
# route again takes other ways for clock and late nets, and skew and slack move by tenths of a ns.
global_route -congestion_report_file $build/7_route_congestion.rpt
estimate_parasitics -global_routing
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Global route: setup %.3f ns before repair" $routed_setup]
record_setting 7_route setup_before_repair_ns [format %.3f $routed_setup]

# REPAIR ON GLOBAL ROUTES
# Hold follows in sessions of one corner each (flow/hold.tcl), as after the clock tree.
# In the compact layout the crossbar's select nets lost 0.6 to 1.0 ns from global to detailed
# routing (runs 034 and 035), against some 0.1 ns in release 1.3's layout, so its repair here
# keeps 0.6 ns in hand.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$layout_name eq "xc_compact" ? 0.6 : 0.0}]

# AREA AND POWER RECOVERY
# Paths that meet the clock by more than 0.3 ns give their spare slack back as smaller cells and
# fewer buffers. On release 1.1's first layout this took 12,800 um2 out at global route, and the
# 0.3 ns covers what detailed routing may still take (run 026). The pass adds no buffers: where
# the worst path stood at 0.334 ns, within the margin and the repair's allowance for wires, it
# inserted 901 of them and sized 667 cells up, some 10,000 um2 (run 036).
repair_timing -recover_power 100 -setup_margin 0.3 -skip_buffering
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
connect_supplies
# ROUTED TIMING
estimate_parasitics -global_routing
clear_ram_hold_margin
report_stage_timing $build/7_route_timing.rpt
report_clock_skew -digits 3 >> $build/7_route_timing.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [[block] getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "Global route: setup %.3f ns, hold %.3f ns before hold repair, total negative slack %.2f ns, utilization %.1f%%" \
    $setup $hold $tns $utilization]
record_setting 7_route setup_ns [format %.3f $setup]
record_setting 7_route hold_ns [format %.3f $hold]
record_setting 7_route tns_ns [format %.3f $tns]
record_setting 7_route area_um2 [format %.0f $area]
record_setting 7_route utilization_pct [format %.1f $utilization]

save_stage 7_route
