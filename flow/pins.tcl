source flow/settings.tcl
open_stage 3_grid
file delete $build/4_pins.settings

# EDGES
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set column_left $core_right
foreach inst [ram_instances] {
    set column_left [expr {min($column_left, [microns [[$inst getBBox] xMin]])}]
}

# The line and add/drop pins stand over the array, west of the RAM column.
set array_left [expr {$core_left + 20.0}]
set array_right [expr {$column_left - 40.0}]

# LINE AND ADD/DROP PINS
# Bit plane k of the array holds bit k of every byte lane, so its pins of all lanes share one
# stretch of the edge. The planes run from bit 7 in the west to bit 0 in the east, and the egress
# frame and valid pins stand west of them.
proc plane_pins {buses plane} {
    set pins {}
    foreach bus $buses {
        foreach lane {0 1 2 3} {
            lappend pins "$bus\[[expr {8 * (3 - $lane) + $plane}]\]"
        }
    }
    return $pins
}

set edge_pins {
    top    {{ln_e_rx_data ln_w_rx_data ln_e_tx_data ln_w_tx_data} {ln_tx_frame ln_tx_valid}}
    bottom {{ad_rx_data ad_tx_data} {ad_tx_frame ad_tx_valid}}
}
set slice [expr {($array_right - $array_left) / 8.5}]
foreach {edge groups} $edge_pins {
    lassign $groups buses timing
    set_io_pin_constraint -pin_names $timing -region "$edge:$array_left-[expr {$array_left + $slice / 2}]"
    for {set index 0} {$index < 8} {incr index} {
        set plane [expr {7 - $index}]
        set begin [expr {$array_left + $slice * ($index + 0.5)}]
        set_io_pin_constraint -group -order -pin_names [plane_pins $buses $plane] \
            -region "$edge:$begin-[expr {$begin + $slice}]"
    }
}
record_setting 4_pins array_pins [format "%.3f %.3f" $array_left $array_right]

# WEST PINS
# The APB pins and the pclk chain take the north third of the west edge, beside the APB slave.
# The core clock, reset, frame timing and test controls stand at the middle. Chain i of the core
# clock covers the i-th band of flops from the south, so its two pins stand at that band.
set height [expr {$core_top - $core_bottom}]
set port_names [lmap port [[block] getBTerms] {$port getName}]
set apb_pins [concat pclk presetn [lsort -dictionary [lsearch -all -inline $port_names apb_*]] {scan_in[11]} {scan_out[11]}]
set_io_pin_constraint -pin_names $apb_pins -region "left:[expr {$core_top - $height / 3}]-$core_top"
set middle [expr {$core_bottom + $height / 2}]
set_io_pin_constraint -group -pin_names {clk rst_n sys_frame sys_valid scan_en test_mode} \
    -region "left:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]"
set core_chains 11
set band [expr {($height * 2 / 3) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set begin [expr {$core_bottom + $band * $chain}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region "left:$begin-[expr {$begin + $band}]"
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

# Every pin must stand on the edge its interface was given, and none on the east edge.
set east 0
foreach port [[block] getBTerms] {
    foreach pin [$port getBPins] {
        if {[microns [[$pin getBBox] xMax]] > $core_right} { incr east }
    }
}
if {$east} { error "Pins: $east pins on the east edge" }

save_stage 4_pins
