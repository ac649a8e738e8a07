source flow/settings.tcl
file delete $build/1_floorplan.settings

read_views
read_verilog $::env(NETLIST)
link_design xc
read_sdc $func_sdc

# CORE SIZE
# The outline is frozen at the core that 46% utilization at 1.5:1 gave on the frozen RTL, so that
# a later synthesis or ECO cannot move it. The utilization is measured and recorded. The compact
# derivative's core is 277 rows by 3,272 sites (1.49997:1), which the same netlist fills to 60.6%.
set site_width 0.48
set row_height 3.78
if {$layout_name eq "xc_compact"} {
    # COMPACT_CORE ("sites rows") sizes a trial outline; the derivative's own is frozen here.
    lassign [expr {[info exists ::env(COMPACT_CORE)] ? $::env(COMPACT_CORE) : {3272 277}}] core_sites core_rows
    set core_width [expr {$core_sites * $site_width}]
    set core_height [expr {$core_rows * $row_height}]
} else {
    set core_width 1797.12
    set core_height 1198.26
}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The margin leaves room for the pins and their access on every edge.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
# Nets between the channels of different pairs cannot cross the RAMs, which block the upright
# layers, so a corridor east of the column carries them.
set east_corridor 30.0
set die_width [expr {$core_width + 2 * $margin_x + $east_corridor}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

# TRACKS AND LAYERS
# Metal1 to Metal5 get the cells' own grid (0.48 um across, 0.42 um up), which the platform's
# tracks miss. TopMetal2 belongs to the chip and gets no tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# RAM CHANNELS
# Each RAM pair faces its pins across a channel that holds the RAMs' interface registers (one for
# each input net and output pin) and the hold delay cells on their inputs (up to two for each
# input pin that is not tied, since the inputs need 1.0 ns of hold at the slow corner). The
# channel is sized for that at half density.
#
# Every interface register also has a net to the array that leaves the channel at its west end.
# The RAMs block Metal1 to Metal4, so these nets cross the channel's mouth on Metal3 and Metal5
# alone, at the capacity that global routing leaves on them. Nets between the channels of two
# pairs leave through the mouths too, so the channel takes half as many tracks again.
set channel_tracks [expr {(1.0 - [dict get $route_adjustments Metal3]) / 0.42 + (1.0 - [dict get $route_adjustments Metal5]) / 0.42}]
set scan_flop_area 63.5
set delay_cell_area 16.33
set channel_fill 0.5
proc ram_nets {inst} {
    set inputs {}
    set input_pins 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            incr outputs
            continue
        }
        set constant 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set constant 1 }
        }
        if {$constant} continue
        incr input_pins
        if {[$net getName] ni $inputs} { lappend inputs [$net getName] }
    }
    list [llength $inputs] $input_pins $outputs
}

# MACRO COLUMN
# North to south: insert pair, map pair, capture pair, state pair. The upper RAM of a pair is R0
# (pins down) and the lower one MX (pins up). The column is flush with the east edge of the core,
# and shifted so that the map pair lies level with the middle of the core where it fits.
#
# The compact core is too low for four pairs, so its state RAMs stand side by side in a row at
# the foot of the core, both MX, under a channel of their own, and the other three pairs stand
# on that channel.
proc find_ram {pattern} {
    set matched [lsearch -all -inline -glob [lmap inst [ram_instances] {$inst getName}] $pattern]
    if {[llength $matched] != 1} { error "Floorplan: RAM pattern $pattern matches [llength $matched] instances" }
    [block] findInst [lindex $matched 0]
}
set pairs {
    insert {*u_ins0*   *u_ins1*}
    map    {*u_map0*   *u_map1*}
    capture {*u_cap0*  *u_cap1*}
}
if {$layout_name eq "xc"} {
    lappend pairs state {*u_istate* *u_gstate*}
}
set pair_gap [expr {4 * $row_height}]
set west_halo 10.0
set stack {}
set column_height 0.0
set map_middle 0.0
set all_inputs 0
set all_input_pins 0
foreach {pair patterns} $pairs {
    set members [lmap pattern $patterns {find_ram $pattern}]
    lassign $members upper lower
    set width [microns [[$upper getMaster] getWidth]]
    set load 0.0
    foreach inst $members {
        lassign [ram_nets $inst] inputs input_pins outputs
        incr all_inputs $inputs
        incr all_input_pins $input_pins
        set load [expr {$load + ($inputs + $outputs) * $scan_flop_area + 2 * $input_pins * $delay_cell_area}]
    }
    set crossing 0
    foreach inst $members {
        lassign [ram_nets $inst] inputs input_pins outputs
        incr crossing [expr {$inputs + $outputs}]
    }
    set cell_channel [expr {$load / $channel_fill / $width}]
    set route_channel [expr {1.5 * $crossing / $channel_tracks}]
    set channel [expr {ceil(max($cell_channel, $route_channel) / $row_height) * $row_height}]
    set pair_height [expr {[microns [[$upper getMaster] getHeight]] + $channel + [microns [[$lower getMaster] getHeight]]}]
    if {$pair eq "map"} { set map_middle [expr {$column_height + $pair_height / 2}] }
    lappend stack [list $pair $upper $lower $channel $column_height]

    # A row more for each pair, as the channels are set on row boundaries.
    set column_height [expr {$column_height + $pair_height + $pair_gap + $row_height}]
    record_setting 1_floorplan channel_$pair [format %.2f $channel]
}
set column_height [expr {$column_height - $pair_gap}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# STATE ROW
# The row is flush with the east and south edges of the core, the interpreter's RAM west of the
# generator's, with a keep-out between their pinless sides. Their pin edges lie on a row boundary,
# and the channel above them is sized as a pair's, over the width of both.
set column_floor $core_bottom
set state_row_left $core_right
if {$layout_name eq "xc_compact"} {
    set state_rams [list [find_ram *u_istate*] [find_ram *u_gstate*]]
    set load 0.0
    set crossing 0
    set row_width $west_halo
    foreach inst $state_rams {
        lassign [ram_nets $inst] inputs input_pins outputs
        incr all_inputs $inputs
        incr all_input_pins $input_pins
        set load [expr {$load + ($inputs + $outputs) * $scan_flop_area + 2 * $input_pins * $delay_cell_area}]
        incr crossing [expr {$inputs + $outputs}]
        set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
    }
    set cell_channel [expr {$load / $channel_fill / $row_width}]
    set route_channel [expr {1.5 * $crossing / $channel_tracks}]
    set channel [expr {ceil(max($cell_channel, $route_channel) / $row_height) * $row_height}]
    record_setting 1_floorplan channel_state [format %.2f $channel]

    set height [microns [[[lindex $state_rams 0] getMaster] getHeight]]
    set pin_edge [expr {$core_bottom + ceil($height / $row_height - 1e-9) * $row_height}]
    set x $core_right
    foreach inst [lreverse $state_rams] {
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {$core_left + floor(($x - $width - $core_left) / $site_width) * $site_width}]
        set y [expr {$pin_edge - $height}]
        $inst setOrient MX
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        record_setting 1_floorplan macro_[$inst getName] [format "MX %.3f %.3f" $x $y]
        create_blockage -region [list [expr {$x - $west_halo}] $core_bottom $x $pin_edge]
        set x [expr {$x - $west_halo}]
    }
    set state_row_left [expr {$x + $west_halo}]
    set column_floor [expr {$pin_edge + $channel}]
    record_setting 1_floorplan state_row [format "%.3f %.3f %.3f" $state_row_left $pin_edge $column_floor]
}

set top [expr {$core_bottom + $core_height / 2 + $map_middle}]
set top [expr {min($core_top, max($column_floor + $column_height, $top))}]

# In the compact layout the core above the column can only be left westward, through fewer tracks
# than the logic that the placer put there needed (run 032, floorplan 2). The column is therefore
# flush with the top of the core, and the rows that it frees widen the insert channel, whose mouth
# was the most crowded.
if {$layout_name eq "xc_compact"} {
    set slack [expr {floor(($core_top - $column_floor - $column_height) / $row_height + 1e-9) * $row_height}]
    if {$slack > 0} {
        set entry [lindex $stack 0]
        lset entry 3 [expr {[lindex $entry 3] + $slack}]
        lset stack 0 $entry
        set column_height [expr {$column_height + $slack}]
        record_setting 1_floorplan channel_insert_widened [format %.2f [lindex $entry 3]]
    }
    set top [expr {$column_floor + $column_height}]
}
set top [expr {$core_bottom + ceil(($top - $core_bottom) / $row_height - 1e-9) * $row_height}]
if {$top - $column_height < $column_floor - 1e-6} { error "Floorplan: the macro column ($column_height um) is taller than the core" }

# The pins' edges of the RAMs lie on row boundaries, so the channels hold whole rows.
set column_left $core_right
set y $top
foreach entry $stack {
    lassign $entry pair upper lower channel offset
    foreach {inst orient} [list $upper R0 $lower MX] {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
        if {$orient eq "R0"} {
            set y [expr {$core_bottom + floor(($y - $height - $core_bottom) / $row_height + 1e-9) * $row_height}]
        } else {
            set y [expr {$y - $height}]
        }
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set column_left [expr {min($column_left, $x)}]
        record_setting 1_floorplan macro_[$inst getName] [format "%s %.3f %.3f" $orient $x $y]

        # Keep-out west of the RAM, which has no pins on that side.
        create_blockage -region [list [expr {$x - $west_halo}] $y $x [expr {$y + $height}]]
        if {$orient eq "R0"} {
            set y [expr {$y - $channel}]
        } else {
            set y [expr {$y - $pair_gap}]
        }
    }
}
if {$y + $pair_gap < $column_floor - 1e-6} { error "Floorplan: the macro column does not fit the core" }
cut_rows

# CHANNELS OF THE COMPACT LAYOUT
# At 60% the global placer fills the RAM channels with array logic, whose nets must then leave
# through the channels' mouths, which are sized for the RAMs' own nets (run 032). Each channel of
# the compact layout gets a soft blockage: global placement keeps out of it, and legalization,
# which ignores soft blockages, may put the RAMs' pin cells, hold cells and repair buffers there.
# Placement moves the pin cells into their channel after global placement.
if {$layout_name eq "xc_compact"} {
    set channels {}
    foreach entry $stack {
        lassign $entry pair upper lower channel offset
        set left [microns [lindex [$upper getLocation] 0]]
        set bottom [expr {[microns [lindex [$lower getLocation] 1]] + [microns [[$lower getMaster] getHeight]]}]
        set top_edge [microns [lindex [$upper getLocation] 1]]
        lappend channels [list $pair $left $bottom $core_right $top_edge]
    }
    lappend channels [list state $state_row_left $pin_edge $core_right $column_floor]
    foreach entry $channels {
        lassign $entry pair left bottom right top_edge
        set blockage [odb::dbBlockage_create [block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top_edge]]
        $blockage setSoft
        record_setting 1_floorplan soft_channel_$pair [format "%.3f %.3f %.3f %.3f" $left $bottom $right $top_edge]
    }
}

# Keep-outs between the pairs, whose pinless edges face each other.
foreach entry [lrange $stack 0 end-1] {
    lassign $entry pair upper lower channel offset
    set gap_top [expr {[microns [lindex [$lower getLocation] 1]]}]
    create_blockage -region [list [expr {$column_left - $west_halo}] [expr {$gap_top - $pair_gap}] $core_right $gap_top]
}

record_setting 1_floorplan utilization [format %.4f $utilization]
record_setting 1_floorplan cell_area_um2 [format %.1f $cell_area]
record_setting 1_floorplan macro_area_um2 [format %.1f $macro_area]
record_setting 1_floorplan core [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
record_setting 1_floorplan column_left [format %.2f $column_left]
record_setting 1_floorplan west_halo $west_halo
record_setting 1_floorplan pair_gap [format %.2f $pair_gap]
record_setting 1_floorplan east_corridor $east_corridor
record_setting 1_floorplan ram_input_nets $all_inputs
record_setting 1_floorplan ram_input_pins $all_input_pins
record_setting 1_floorplan routing_layers Metal1-Metal5
puts [format "Floorplan: macro column from x %.2f, map pair middle %.1f um from the core middle, %d RAM input nets on %d pins" \
    $column_left [expr {$top - $map_middle - $core_bottom - $core_height / 2}] $all_inputs $all_input_pins]

save_stage 1_floorplan
