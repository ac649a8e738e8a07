source flow/settings.tcl
open_stage 4_pins
file delete $build/5_place.settings

set_dont_use $dont_use_cells

# PORT BUFFERS
# Every port that switches gets a buffer of its own. scan_en and test_mode are under case analysis,
# which buffer_ports passes over: scan_en gets its tree with the chains, test_mode a buffer here.
buffer_ports -buffer_cell sg13g2_buf_4
set test_net [[[block] findBTerm test_mode] getNet]
insert_buffer -net [$test_net getName] -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# Timing-driven placement rebuffers too, and once took the rst_n buffer out, so the buffers are
# kept from here on. The scan ports are kept after stitching.
keep_port_buffers {scan_*}

# PORT STRIPS
# The input and output registers of the line and add/drop ports stay in a strip along their edge,
# cut by bit plane: the registers of bit k of every lane stay over the stretch of the edge that
# holds those pins. The frame timing registers stay at the west pins. Other cells may share the
# strips.
set strip_depth 50.0
set strip_margin 20.0
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set strips {}
foreach port [[block] getBTerms] {
    set name [$port getName]
    set flops [port_flops $port]
    if {![llength $flops]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(ln|ad)_.*\[([0-9]+)\]$} $name -> edge bit]} {
        set key ${edge}_plane[expr {$bit % 8}]
    } elseif {[regexp {^(ln|ad)_} $name -> edge]} {
        set key ${edge}_timing
    } elseif {[string match sys_* $name]} {
        set key sys
    } else {
        continue
    }
    dict lappend strips $key [list $x $y $flops]
}
dict for {key members} $strips {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    if {$key eq "sys"} {
        set box [list $core_left [expr {[tcl::mathfunc::min {*}$ys] - $strip_depth}] \
            [expr {$core_left + $strip_depth}] [expr {[tcl::mathfunc::max {*}$ys] + $strip_depth}]]
    } else {
        set left [expr {max($core_left, [tcl::mathfunc::min {*}$xs] - $strip_margin)}]
        set right [expr {min($core_right, [tcl::mathfunc::max {*}$xs] + $strip_margin)}]
        if {[string match ln_* $key]} {
            set box [list $left [expr {$core_top - $strip_depth}] $right $core_top]
        } else {
            set box [list $left $core_bottom $right [expr {$core_bottom + $strip_depth}]]
        }
    }
    set region [odb::dbRegion_create [block] ${key}_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region ${key}_registers]
    set count 0
    foreach member $members {
        foreach inst [lindex $member 2] {
            if {[$inst getGroup] ne "NULL"} continue
            $group addInst $inst
            incr count
        }
    }
    record_setting 5_place strip_$key [format "%d %.3f %.3f %.3f %.3f" $count {*}$box]
}

# TIE CELLS
# Every constant pin gets a tie cell of its own, which the placer puts beside it. Repair had
# merged the RAMs' constant pins behind buffers that ran across the channels, and sign-off times
# the slew of such a buffer at the RAM pins (0.86 ns against a limit of 0.60).
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# The ties are kept as they are, but for those behind a port buffer: scan stitching removes the
# scan outputs' tie-offs.
set ties 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[$inst findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]] getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
}
record_setting 5_place tie_cells $ties

# The version bits' cells and their ties are kept too, since timing-driven placement takes out
# buffers that it finds of no use.
foreach inst [[block] getInsts] {
    if {![string match {u_regs.g_version*.u_bit.*} [string map {\\ {}} [$inst getName]]]} continue
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    [[driver_of $net] getInst] setDoNotTouch 1
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
}

# GLOBAL PLACEMENT
# Utilization is near 50% after the scan swap, so a target density a little above it keeps the
# array compact and leaves the channels room.
#
# In the compact layout the channels are soft blockages, so the array takes the rest of the free
# core at about 72%, and the target density is set above that.
set density [expr {$layout_name eq "xc_compact" ? 0.80 : 0.60}]
# The compact layout's placement is routability-driven as well, since its array is dense.
global_placement -timing_driven {*}[expr {$layout_name eq "xc_compact" ? "-routability_driven" : ""}] -density $density
record_setting 5_place density $density

# PIN CELLS IN THE CHANNELS
# In the compact layout each cell on a net of a RAM signal pin is moved into that RAM's channel,
# over the mean of its pins there, and held while spares, scan stitching and the incremental
# placement follow; legalization then sets it in the channel's rows. A net with more than eight
# other cells (a shared bus or a reset) keeps its cells where the placer put them, and so does a
# cell whose RAM pins lie in more than one channel.
set channel_cells {}
if {$layout_name eq "xc_compact"} {
    set channel_boxes {}
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set targets {}
    foreach ram [ram_instances] {
        foreach iterm [$ram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others {}
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} { lappend others [$other getInst] }
            }
            if {![llength $others] || [llength $others] > 8} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set channel -1
            foreach box $channel_boxes index [lsearch -all $channel_boxes *] {
                lassign $box x0 y0 x1 y1
                if {$pin_x >= $x0 && $pin_x <= $x1 && $pin_y >= $y0 - [dbu 10] && $pin_y <= $y1 + [dbu 10]} { set channel $index }
            }
            if {$channel < 0} continue
            foreach inst $others {
                dict lappend targets [$inst getName] [list $channel $pin_x $pin_y]
            }
        }
    }
    dict for {name pins} $targets {
        set inst [[block] findInst $name]
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
        set channels [lsort -unique [lmap pin $pins {lindex $pin 0}]]
        if {[llength $channels] != 1} continue
        lassign [lindex $channel_boxes [lindex $channels 0]] x0 y0 x1 y1
        set master [$inst getMaster]
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins])) - [$master getWidth] / 2}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins])) - [$master getHeight] / 2}]
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend channel_cells $inst
    }
    record_setting 5_place channel_cells [llength $channel_cells]
}

# SPARES
source flow/spares.tcl

# SCAN
source flow/scan_stitch.tcl
keep_port_buffers

# CORE RESET TREE
# In the compact layout, repair strung the core reset to the far spare flops through chains of
# up to 30 buffers, which missed recovery by 0.3 ns at the slow corner. The buffers that placement
# has put on the reset so far are taken out, and the reset pins hang on a buffer tree of fanout 8
# built by location, as scan_en's, which repair may resize.
if {$layout_name eq "xc_compact"} {
    # The core reset leaves the synchronizer through the test-mode bypass mux.
    set reset_net ""
    foreach inst [[block] getInsts] {
        if {![string match {u_rst_core.u_sync.stage\[1\]*} [string map {\\ {}} [$inst getName]]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
                set reset_net [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {$reset_net eq ""} { error "Placement: the core reset's bypass mux was not found" }
    set pins {}
    set removed 0
    set pending [list $reset_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$net ne $reset_net} { $iterm disconnect }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend pending [[$inst findITerm X] getNet]
                continue
            }
            lappend pins [list $iterm {*}[centre $inst]]
        }
        if {$net ne $reset_net} {
            set buffer [[driver_of $net] getInst]
            foreach iterm [$buffer getITerms] { $iterm disconnect }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
    set reset_buffers [build_tree $reset_net $pins core_reset_tree sg13g2_buf_2 sg13g2_buf_4 8]
    record_setting 5_place core_reset_tree [format "%s %d pins, %d buffers removed, %d added" [$reset_net getName] [llength $pins] $removed $reset_buffers]
}
global_placement -incremental -density $density
foreach inst $channel_cells {
    $inst setPlacementStatus PLACED
}

# INPUT CELLS AT THE PINS
# A timing view gives the chip each input as a lumped capacitance, so a port wire's resistance
# and the chip driver's delay into it are lost (the scan_en views miss of release 1.3). In the
# compact layout every input that is read drives one cell, set on a legal site at its pin and
# fixed there, since legalization in the crowded edge rows moved some 170 um away. The clocks
# get a root buffer at the pin, which the tree hangs from.
proc row_orient_at {y} {
    foreach row [[block] getRows] {
        if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
    }
    error "Placement: no row at [microns $y] um"
}
if {$layout_name eq "xc_compact"} {
    foreach clock {clk pclk} {
        insert_buffer -net $clock -buffer_cell sg13g2_buf_8 -buffer_name ${clock}_root_buffer -net_name ${clock}_root
    }
    set taken {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set site [dbu 0.48]
    set row [dbu 3.78]
    set moved 0
    foreach port [[block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set sinks [$net getITerms]
        if {![llength $sinks]} continue
        if {[llength $sinks] != 1} { error "Placement: input [$port getName] drives [llength $sinks] cells" }
        set inst [[lindex $sinks 0] getInst]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set master [$inst getMaster]
        set width [$master getWidth]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax] - $row) / 2}]
        set x [expr {[$core xMin] + round(double(min(max($x, [$core xMin]), [$core xMax] - $width) - [$core xMin]) / $site) * $site}]
        set y [expr {[$core yMin] + round(double(min(max($y, [$core yMin]), [$core yMax] - $row) - [$core yMin]) / $row) * $row}]
        # Along the edge to the nearest free place.
        set west [expr {[$pin_box xMax] <= [$core xMin]}]
        set placed 0
        for {set step 0} {$step < 80 && !$placed} {incr step} {
            set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * ($west ? $row : $width + $site)}]
            set x0 [expr {$west ? $x : $x + $offset}]
            set y0 [expr {$west ? $y + $offset : $y}]
            set clash 0
            foreach box $taken {
                lassign $box left bottom right top
                if {$x0 < $right && $left < $x0 + $width && $y0 < $top && $bottom < $y0 + $row} { set clash 1; break }
            }
            if {$clash} continue
            set x $x0
            set y $y0
            set placed 1
        }
        if {!$placed} { error "Placement: no free site at the pin of [$port getName]" }
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row}]]
        $inst setOrient [row_orient_at $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr moved
    }
    record_setting 5_place input_cells_at_pins $moved
}

# REPAIR AND LEGAL PLACES
# Timing is repaired on legal places, and the few cells that repair adds are then legalized.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SUPPLIES OF THE NEW CELLS
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# CONSTRAINED ENDPOINTS
# With the chains stitched, every endpoint must be timed.
set unconstrained $build/5_place_unconstrained.rpt
check_setup -unconstrained_endpoints > $unconstrained
set file [open $unconstrained]
set text [read $file]
close $file
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    error "Placement: $count unconstrained endpoints, listed in $unconstrained"
}

# PLACED TIMING
# Slow corner, func constraints, 5% derates and the 0.22 ns setup uncertainty of clk.
estimate_parasitics -placement
set report $build/5_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Placed: worst slack %.3f ns, total negative slack %.2f ns, area %.0f um2 with the RAMs" $wns $tns $area]
record_setting 5_place wns_ns [format %.3f $wns]
record_setting 5_place tns_ns [format %.3f $tns]
record_setting 5_place area_um2 [format %.0f $area]

save_stage 5_place
