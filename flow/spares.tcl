# SPARE CELLS
# Sourced by the placement stage after the first global placement, ahead of scan stitching, so
# the spare flops join the chains and, at the clock tree, the leaves of the free tree. Clusters
# of fixed spare cells go to the register block and the control units, one to each session next
# to its count flops, and a grid of clusters covers the rest of the core. Every input is tied low,
# a tie cell for each eight pins, every gate output is left open, and each cluster's antenna
# diode is left unconnected for a metal-only repair.

# Clusters are placed until every cell lies within 180 um of a cluster's centre. The spare check
# holds each cell to 200 um from every kind's own cell, which can stand 16 um from its cluster's
# centre, and placement moves cells a few um after this stage (203.3 um to a NOR2 with 195 here,
# run 035). The compact layout took 195 um until its hold cells at a capture RAM's pins stood
# 201 to 204 um from a spare (run 036); at 180 um it has 53 clusters and met setup.
set spare_pitch 300.0
set spare_reach 180.0
set spare_row_width 30.0
set spare_search 160.0
set spare_halo 2.0

# PLAN
set plan {}
set file [open flow/spare_plan.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] type kind master count
    dict lappend plan $type [list $kind $master $count]
}
close $file

set site [dbu 0.48]
set row_step [dbu 3.78]
set core [[block] getCoreArea]
set grid_left [$core xMin]

# FREE ROWS
# Rows by their lower edge, each with its segments and orientation. Macros with a small halo,
# placement blockages and clusters already placed are taken.
set row_segments {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $spare_halo]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[block] getBlockages] {
    # The compact layout's channels are soft blockages, which legalization may fill.
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_orient {y x0 x1} {
    global row_segments
    if {![dict exists $row_segments $y]} { return "" }
    foreach segment [dict get $row_segments $y] {
        lassign $segment left right orient
        if {$left <= $x0 && $x1 <= $right} { return $orient }
    }
    return ""
}

proc overlaps {x0 y0 x1 y1} {
    global taken
    foreach box $taken {
        lassign $box left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} { return 1 }
    }
    return 0
}

# The free place nearest to x y for a block of rows rows and width dbu, as its lower left corner,
# on the site grid and on row edges.
proc find_place {x y width rows} {
    global site row_step grid_left row_segments spare_search
    set reach [dbu $spare_search]
    set best {}
    set best_distance {}
    set row_list [lsort -integer [dict keys $row_segments]]
    foreach row_y $row_list {
        if {abs($row_y - $y) > $reach} continue
        set x_start [expr {$grid_left + round(double($x - $width / 2 - $grid_left) / $site) * $site}]
        for {set step 0} {$step * $site * 10 <= $reach} {incr step} {
            foreach sign {1 -1} {
                if {$step == 0 && $sign < 0} continue
                set x0 [expr {$x_start + $sign * $step * $site * 10}]
                set x1 [expr {$x0 + $width}]
                set distance [expr {abs($x0 + $width / 2 - $x) + abs($row_y + $rows * $row_step / 2 - $y)}]
                if {$best_distance ne "" && $distance >= $best_distance} continue
                set fits 1
                for {set r 0} {$r < $rows} {incr r} {
                    if {[row_orient [expr {$row_y + $r * $row_step}] $x0 $x1] eq ""} { set fits 0; break }
                }
                if {!$fits} continue
                if {[overlaps $x0 $row_y $x1 [expr {$row_y + $rows * $row_step}]]} continue
                set best [list $x0 $row_y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# CLOCKS AND RESETS
# A spare flop hangs on a domain's free clock net and takes the reset of a flop of that domain's
# register block, so a metal-only change finds its clock and reset in place.
proc reference_flop {prefix clock} {
    set clock_net [[[block] findBTerm $clock] getNet]
    foreach inst [[block] getInsts] {
        if {![string match $prefix [$inst getName]]} continue
        set clk_pin [$inst findITerm CLK]
        set reset_pin [$inst findITerm RESET_B]
        if {$clk_pin eq "NULL" || $reset_pin eq "NULL"} continue
        if {[$clk_pin getNet] ne $clock_net} continue
        return [list $clock_net [$reset_pin getNet]]
    }
    error "Spares: no flop of $prefix on the free $clock net"
}
set domain_nets [dict create \
    clk [reference_flop u_regs.* clk] \
    pclk [reference_flop u_apb.* pclk]]

# CLUSTERS
proc new_signal_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}

proc place_cluster {name type region x y clock} {
    global db plan spare_row_width row_step taken spare_clusters
    set cells {}
    foreach entry [dict get $plan $type] {
        lassign $entry kind master count
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${name}_${kind}_$index $master]
        }
    }
    set inputs 0
    foreach cell $cells {
        if {[lindex $cell 1] eq "sg13g2_antennanp"} continue
        set master [$db findMaster [lindex $cell 1]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK RESET_B SCD SCE}} { incr inputs }
        }
    }
    for {set index 0} {$index < ($inputs + 7) / 8} {incr index} {
        lappend cells [list spare_${name}_tielo_$index sg13g2_tielo]
    }
    lappend cells [list spare_${name}_tiehi_0 sg13g2_tiehi]

    # Rows of the block, filled up to the row width.
    set limit [dbu $spare_row_width]
    set layout {}
    set row 0
    set offset 0
    set width 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]]
        set cell_width [$master getWidth]
        if {$offset > 0 && $offset + $cell_width > $limit} {
            incr row
            set offset 0
        }
        lappend layout [list {*}$cell $row $offset]
        incr offset $cell_width
        set width [expr {max($width, $offset)}]
    }
    set rows [expr {$row + 1}]
    set place [find_place [dbu $x] [dbu $y] $width $rows]
    if {![llength $place]} { error "Spares: no room for cluster $name near $x $y" }
    lassign $place x0 y0
    lappend taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $row_step}]]

    set ties {}
    set gates {}
    foreach entry $layout {
        lassign $entry inst_name master_name row offset
        set row_y [expr {$y0 + $row * $row_step}]
        set inst [odb::dbInst_create [block] [$db findMaster $master_name] $inst_name]
        $inst setOrient [row_orient $row_y [expr {$x0 + $offset}] [expr {$x0 + $offset + 1}]]
        $inst setLocation [expr {$x0 + $offset}] $row_y
        $inst setPlacementStatus FIRM
        if {[string match sg13g2_tielo $master_name]} {
            lappend ties $inst
        } else {
            lappend gates $inst
        }
    }

    # Ties and the flops' clock and reset.
    set pins {}
    foreach inst $gates {
        if {[$inst findITerm CLK] ne "NULL"} {
            lassign [dict get $::domain_nets $clock] clock_net reset_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            lappend pins [$inst findITerm D]
            continue
        }
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
        }
    }
    foreach tie $ties {
        set net [new_signal_net [string map {tielo low} [$tie getName]]]
        [$tie findITerm L_LO] connect $net
        foreach pin [lrange $pins 0 7] { $pin connect $net }
        set pins [lrange $pins 8 end]
        $net setDoNotTouch 1
    }
    if {[llength $pins]} { error "Spares: cluster $name has [llength $pins] untied inputs" }

    # The tie-high cell gets a net with no load, so a change only adds loads to it and a reader
    # of the netlist keeps the cell.
    set high [new_signal_net spare_${name}_high_0]
    [[[block] findInst spare_${name}_tiehi_0] findITerm L_HI] connect $high
    $high setDoNotTouch 1

    # Flops stay free for the tree builder, which cannot hang a kept flop on a leaf.
    foreach inst [concat $gates $ties] {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    lappend spare_clusters [list $name $type $region [microns [expr {$x0 + $width / 2}]] [microns [expr {$y0 + $rows * $row_step / 2}]] $clock]
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [microns [expr {$sum_x / [llength $insts]}]] [microns [expr {$sum_y / [llength $insts]}]]
}

set db [ord::get_db]
set spare_clusters {}
set logic_cells {}
set unit_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend logic_cells $inst
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_[a-z_]+(\[[0-9]+\])?)\.} $name -> unit]} { dict lappend unit_cells $unit $inst }
}

# UNIT CLUSTERS
# The register block gets two control clusters, one in each half by x, and the map control and
# the timing generator one each. The APB cluster, with pclk flops, goes to the middle of the pclk
# flops. Each session gets a small cluster at the middle of its count flops, which a change to
# its ready logic taps.
set regs [lsort -real -index 1 [lmap inst [dict get $unit_cells u_regs] {list $inst [lindex [centroid [list $inst]] 0]}]]
set half [expr {[llength $regs] / 2}]
place_cluster regs0 control register_block {*}[centroid [lmap entry [lrange $regs 0 $half-1] {lindex $entry 0}]] clk
place_cluster regs1 control register_block {*}[centroid [lmap entry [lrange $regs $half end] {lindex $entry 0}]] clk
place_cluster map control map_control {*}[centroid [dict get $unit_cells u_map_ctrl]] clk
place_cluster timing control timing {*}[centroid [dict get $unit_cells u_timing]] clk
set pclk_net [[[block] findBTerm pclk] getNet]
set pclk_flops {}
foreach iterm [$pclk_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pclk_flops [$iterm getInst] }
}
place_cluster apb control apb {*}[centroid $pclk_flops] pclk
for {set session 0} {$session < 16} {incr session} {
    set counts {}
    foreach inst [dict get $unit_cells u_session\[$session\]] {
        if {[string match {*.u_unit.count*} [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} { lappend counts $inst }
    }
    if {![llength $counts]} { error "Spares: no count flops in session $session" }
    place_cluster [format session%02d $session] session sessions {*}[centroid $counts] clk
}

# VERSION BITS
# Each bit's kept cell and its own tie are fixed where they were placed, with a tie of the other
# level beside them, so a metal-only release changes the bit by moving one input.
set version_cells {}
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_regs\.g_version\[([0-9]+)\]\.u_bit\.} $name -> bit]} { lappend version_cells $bit $inst }
}
set version_bits 0
foreach {bit inst} $version_cells {
    set input [[$inst findITerm A] getNet]
    set tie [[driver_of $input] getInst]
    set level [expr {[string match sg13g2_tiehi [[$tie getMaster] getName]] ? "hi" : "lo"}]
    if {[llength [$input getITerms]] != 2} { error "Spares: version bit $bit shares its tie" }
    set other [expr {$level eq "hi" ? "lo" : "hi"}]
    set spare [odb::dbInst_create [block] [$db findMaster sg13g2_tie$other] spare_version${bit}_tie$other]
    set spare_net [new_signal_net spare_version${bit}_$other]
    [$spare findITerm [expr {$other eq "hi" ? "L_HI" : "L_LO"}]] connect $spare_net
    $spare_net setDoNotTouch 1
    set members [list $tie $inst $spare]
    set width 0
    foreach member $members { incr width [[$member getMaster] getWidth] }
    lassign [centroid [list $inst]] x y
    set place [find_place [dbu $x] [dbu $y] $width 1]
    if {![llength $place]} { error "Spares: no room for version bit $bit" }
    lassign $place x0 y0
    lappend taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $row_step}]]
    foreach member $members {
        $member setOrient [row_orient $y0 $x0 [expr {$x0 + 1}]]
        $member setLocation $x0 $y0
        $member setPlacementStatus FIRM
        $member setDoNotTouch 1
        incr x0 [[$member getMaster] getWidth]
    }
    $input setDoNotTouch 1
    incr version_bits
}
if {$version_bits != 16} { error "Spares: $version_bits version bits found, 16 expected" }

# GRID CLUSTERS
# The grid is hexagonal, every other row shifted by half a step, which covers the core with
# fewer clusters than a square one. A point gets a cluster where the cells around it need one. Cells still farther than
# the reach from a full cluster then get one of their own, worst first.
proc full_clusters {{clock clk}} {
    global spare_clusters
    set points {}
    foreach cluster $spare_clusters {
        lassign $cluster name type region x y cluster_clock
        if {$type ne "session" && $cluster_clock eq $clock} { lappend points [list $x $y] }
    }
    return $points
}

proc farthest_cell {cells cell_points points} {
    set worst 0.0
    set worst_inst ""
    set worst_point {}
    foreach inst $cells cell_point $cell_points {
        lassign $cell_point x y
        set nearest 1e9
        foreach point $points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_inst $inst
            set worst_point $cell_point
        }
    }
    list $worst $worst_inst $worst_point
}

set cell_points [lmap inst $logic_cells {centroid [list $inst]}]

# Hold repair later puts cells at the RAMs' input pins, which the spare check also holds to the
# reach (the compact layout's at 201 to 204 um of a spare, run 036), so these pins count as cells.
set cover_cells $logic_cells
set cover_points $cell_points
foreach ram [ram_instances] {
    foreach iterm [$ram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend cover_cells $ram
        lappend cover_points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set column_left 1e9
foreach inst [ram_instances] {
    set column_left [expr {min($column_left, [microns [[$inst getBBox] xMin]])}]
}
proc grid_region {x} {
    expr {$x < $::column_left ? "array" : "ram_column"}
}
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set grid_rows [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {[microns [$core dx]] / $columns}]
set step_y [expr {[microns [$core dy]] / $grid_rows}]
set grid_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
    set shift [expr {$row % 2 ? 0.0 : 0.5}]
    for {set column 0} {$column < $columns + ($row % 2)} {incr column} {
        set x [expr {$core_left + ($column + $shift) * $step_x}]
        set y [expr {$core_bottom + ($row + 0.5) * $step_y}]
        set near 0
        foreach point $cell_points {
            if {abs([lindex $point 0] - $x) < $step_x / 2 && abs([lindex $point 1] - $y) < $step_y / 2} { incr near }
        }
        if {$near < 200} continue
        set covered 0
        foreach point [full_clusters] {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $spare_pitch / 2} { set covered 1 }
        }
        if {$covered} continue
        place_cluster [format grid%02d $grid_count] grid [grid_region $x] $x $y clk
        incr grid_count
    }
}
# A cluster for a cell beyond the reach goes to the point, at the cell or half the reach from it,
# that covers the most cells still beyond the reach. At the cell itself it covered mostly the
# core's edge, and the xc layout needed three such clusters more than before (run 036).
proc best_point {x y cells cell_points points} {
    global spare_reach
    set open {}
    foreach cell_point $cell_points {
        lassign $cell_point cx cy
        set nearest 1e9
        foreach point $points {
            set nearest [expr {min($nearest, hypot($cx - [lindex $point 0], $cy - [lindex $point 1]))}]
        }
        if {$nearest > $spare_reach} { lappend open $cell_point }
    }
    set best [list $x $y]
    set best_count -1
    set step [expr {$spare_reach / 2.0}]
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 0.7071 0.7071 -0.7071 0.7071 0.7071 -0.7071 -0.7071 -0.7071} {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {![inside_core $px $py]} continue
        set count 0
        foreach cell_point $open {
            if {hypot([lindex $cell_point 0] - $px, [lindex $cell_point 1] - $py) <= $spare_reach} { incr count }
        }
        if {$count > $best_count} {
            set best [list $px $py]
            set best_count $count
        }
    }
    return $best
}
proc inside_core {x y} {
    global core
    expr {$x > [microns [$core xMin]] && $x < [microns [$core xMax]] && $y > [microns [$core yMin]] && $y < [microns [$core yMax]]}
}

set last_worst ""
while 1 {
    lassign [farthest_cell $cover_cells $cover_points [full_clusters]] worst inst point
    if {$worst <= $spare_reach} break
    lassign $point x y
    # A point that the last cluster failed to cover gets its cluster at its own place.
    if {$point ne $last_worst} {
        lassign [best_point $x $y $cover_cells $cover_points [full_clusters]] x y
    }
    set last_worst $point
    place_cluster [format grid%02d $grid_count] grid [grid_region $x] $x $y clk
    incr grid_count
}

# The pclk flops need a pclk spare flop within the reach too. A grid cluster with a pclk flop
# goes to each that has none, worst first.
set pclk_points [lmap inst $pclk_flops {centroid [list $inst]}]
while 1 {
    lassign [farthest_cell $pclk_flops $pclk_points [full_clusters pclk]] worst inst
    if {$worst <= $spare_reach} break
    lassign [centroid [list $inst]] x y
    place_cluster [format grid%02d $grid_count] grid [grid_region $x] $x $y pclk
    incr grid_count
}

# RECORD
set spare_area 0.0
set spare_count 0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set file [open $build/spares.txt w]
puts $file "cluster type region x_um y_um clock"
foreach cluster $spare_clusters {
    puts $file [format "%s %s %s %.1f %.1f %s" {*}$cluster]
}
close $file
record_setting 5_place spare_clusters [llength $spare_clusters]
record_setting 5_place spare_cells $spare_count
record_setting 5_place spare_area_um2 [format %.1f $spare_area]
puts [format "Spares: %d clusters (%d on the grid), %d cells, %.0f um2, %.2f%% of %.0f um2 of cells, %d version bits" \
    [llength $spare_clusters] $grid_count $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $version_bits]
