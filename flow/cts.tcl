source flow/settings.tcl
set ::clock_tree_built 0
open_stage 5_place 1 {slow fast}
file delete $build/6_cts.settings
set_dont_use $dont_use_cells

# PORT REGISTER REGIONS
# The regions held the port registers at their pins through global placement. Later stages only
# legalize in place, and buffers that repair adds behind a grouped register would otherwise be
# bound to its region.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# CLOCK TREES
# The cells' fanout limit of 8 binds the tree too, so no leaf buffer drives more than 8 sinks.
# Trunk wires are buffered every 600 um, where a Metal4 run adds some 20 ps and keeps the slew of
# a buf_8 far below the leaves' 150 ps; at 160 um the trunk alone took 11 stages across the die.
# The tree is built of buffers only: inverters served mainly as finer delay steps behind the
# gates, and a buffer tree of the same reach needs 40% fewer cells (the derivation is in the
# specification, Clock tree). The RAMs' clock pins are sinks of the register tree while it is
# built, and then take taps of their own (RAM CLOCK TAPS below).
# Bounds on skew and slew, where the tree builder takes them, come from the tools' options.
set tree_fanout 8
set tree_distance 600
set tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size $tree_fanout -distance_between_buffers $tree_distance \
    -buf_list $tree_cells {*}[tool_options clock_tree_synthesis]
report_cts -out_file $build/6_cts_tree.rpt
source flow/scan_order.tcl

# SPARE FLOPS
# The spare flops now hang on their leaves, and are kept like the other spare cells from here on.
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# RAM CLOCK TAPS
# Each RAM takes its clock from a buffer of its own on an upper net of its branch, so that it is
# clocked the lead (flow/settings.tcl) before the registers' mean at the fast corner. A leaf buffer
# left without loads goes.
foreach tap [tap_ram_clocks $ram_clock_lead] {
    puts "RAM clock tap: $tap"
}

set ram_clock_pins [set_ram_hold_margin]

# REPAIR AT BOTH CORNERS
# Hold is repaired in sessions of one corner each (flow/hold.tcl). With both corners loaded, the
# fast corner takes the slow corner's latency up to each clock gate, and release 1.0 got some
# 1,700 hold cells for misses that sign-off, one corner at a time, does not see (run 025).
repair_design
repair_timing -setup
detailed_placement
check_placement
connect_supplies

clear_ram_hold_margin

# TREE FIGURES
# Each register's latency against the mean of its clock at each corner. Registers on port paths
# must stay near the mean; the RAMs' clock pins are listed beside them.
set report $build/6_cts_clocks.rpt
set file [open $report w]
foreach clock {clk pclk} {
    set sinks [::clock_arrival::sinks $clock]
    dict for {corner pins} $sinks {
        set values [dict values $pins]
        set mean [::clock_arrival::mean $pins]
        puts $file [format "%s %s: %d registers, latency mean %.3f, least %.3f, most %.3f ns" $clock $corner \
            [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set worst 0.0
        set worst_pin ""
        foreach port [[block] getBTerms] {
            foreach flop [port_flops $port] {
                set pin [get_pins [$flop getName]/CLK]
                if {![dict exists $pins $pin]} continue
                set offset [expr {[dict get $pins $pin] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts $file [format "%s %s: port registers at most %+.3f ns from the mean (%s)" $clock $corner $worst $worst_pin]
        dict set tree_figures ${clock}_${corner}_mean $mean
        dict set tree_figures ${clock}_${corner}_port_offset $worst
        if {$clock ne "clk"} continue
        foreach pin $ram_clock_pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $file [format "%s %s: %s at %.3f ns, %+.3f from the mean" $clock $corner \
                    [get_full_name $pin] [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
            }
        }
    }
}
close $file
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_clock_latency -digits 3 >> $report

# TIMING AFTER THE TREE
report_stage_timing $build/6_cts_timing.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Clock tree: setup %.3f ns, hold %.3f ns before hold repair, total negative slack %.2f ns" \
    $setup $hold $tns]
record_setting 6_cts setup_ns [format %.3f $setup]
record_setting 6_cts hold_ns [format %.3f $hold]
record_setting 6_cts tns_ns [format %.3f $tns]
dict for {name value} $tree_figures {
    record_setting 6_cts $name [format %.3f $value]
}

save_stage 6_cts
