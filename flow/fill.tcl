source flow/settings.tcl
set ::clock_tree_built 1
open_stage 8_droute 1 {slow fast}
file delete $build/9_fill.settings

# FILL CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next to routed wires.
filler_placement $fill_cells
connect_supplies
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set fillers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
record_setting 9_fill fillers $fillers

# Written before extraction, which drops the router's patches.
save_stage 9_fill

# ROUTED CHECKS
set violations [detailed_route_markers $build/9_fill_drc.rpt]
set antennas [check_antennas]
puts "Fill: $fillers fill cells, $violations routing violations, $antennas antenna violations"
record_setting 9_fill violations $violations
record_setting 9_fill antenna_violations $antennas

# PARASITICS FOR THE ECO STAGE
extract_corners $build/9_fill
clear_ram_hold_margin
report_stage_timing $build/9_fill_timing.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Fill: setup %.3f ns, hold %.3f ns (extracted)" $setup $hold]
record_setting 9_fill setup_ns [format %.3f $setup]
record_setting 9_fill hold_ns [format %.3f $hold]
