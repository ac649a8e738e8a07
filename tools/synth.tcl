lassign $argv out_dir style sdc_file
set rtl_files [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEFs give the wires of the process, so no wire-load model is used.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Flops come out plain and get their scan twins after the floorplan. The clock gates with a test
# enable are instantiated in the wrappers and stay.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# DESIGN RULES
# Registers keep their names, values and polarity, so the equivalence and RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$style eq "units"} {
    set_keep_hierarchy -all -across -min_size 20
}

set parameters {}
if {[info exists ::env(SESSIONS)] && $::env(SESSIONS) ne ""} {
    set parameters [list -parameter SESSIONS=$::env(SESSIONS)]
}
read_rtl -top xc {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize
report_results

if {$style eq "flat"} {
    write_netlist -flat -paths $out_dir/synth.v
    report_cell_usage
    exit
}

# CELLS BY UNIT
# A unit is the top-level instance that a cell lies in, with the index of generated copies
# dropped (g_session[3] counts as g_session). Cells of the top itself count as "xc".
write_netlist -flat -paths $out_dir/synth_units.v
set count {}
set area {}
set macro_count {}
set flop_count {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit xc
    if {[regexp {^([^/.]+)[/.]} $name -> head]} {
        regsub {\[[0-9]+\]$} $head {} unit
    }
    set master [get_property $cell ref_name]
    dict incr count $unit
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    if {[string match RM_IHPSG13_* $master]} {
        dict incr macro_count $unit
        continue
    }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    if {[string match sg13g2_dfr* $master] || [string match sg13g2_sdf* $master]} {
        dict incr flop_count $unit
    }
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-16s %8s %8s %8s %12s" unit cells flops macros cell_area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
    set macro_cells [expr {[dict exists $macro_count $unit] ? [dict get $macro_count $unit] : 0}]
    set flops [expr {[dict exists $flop_count $unit] ? [dict get $flop_count $unit] : 0}]
    set cells [expr {[dict get $count $unit] - $macro_cells}]
    puts $report [format "%-16s %8d %8d %8d %12.1f" $unit $cells $flops $macro_cells [dict get $area $unit]]
    incr total_cells $cells
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-16s %8d %8s %8s %12.1f" total $total_cells "" "" $total_area]
close $report
