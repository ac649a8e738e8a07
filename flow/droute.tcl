source flow/settings.tcl
set ::clock_tree_built 1
open_stage 7_route 1 {slow fast}
file delete $build/8_droute.settings
set_dont_use $dont_use_cells
set_ram_hold_margin

# DETAILED ROUTE
set drc_report $build/8_droute_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [drc_markers $drc_report]
set antennas [check_antennas]
puts "Detailed route: $violations violations, $antennas antenna violations"
record_setting 8_droute violations $violations
record_setting 8_droute antenna_violations $antennas

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 8_droute

# EXTRACTED TIMING
extract_corners $build/8_droute
clear_ram_hold_margin
report_stage_timing $build/8_droute_timing.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Detailed route: setup %.3f ns, hold %.3f ns, total negative slack %.2f ns (extracted)" $setup $hold $tns]
record_setting 8_droute setup_ns [format %.3f $setup]
record_setting 8_droute hold_ns [format %.3f $hold]
record_setting 8_droute tns_ns [format %.3f $tns]
