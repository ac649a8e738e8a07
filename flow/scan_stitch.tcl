# SCAN CHAINS BY LOCATION
# Sourced by the placement stage once the cells have places. Chains are split by clock domain:
# chains 0 to 10 shift in clk and chain 11 in pclk.

set chain_clocks {clk 11 pclk 1}
# The scan-enable tree's leaves drive eight pins within a few tens of microns, which a buf_2
# does well inside the 40 ns shift period.
set tree_leaf_buffer sg13g2_buf_2
set tree_buffer sg13g2_buf_4
set tree_fanout 8

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that clocks a pin, through clock gates and buffers. An inverter on the way is an error,
# as the chains assume rising-edge flops.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv* $master]} { error "Scan: [$inst getName] inverts a clock" }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set iterm $input
    }
    return ""
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} { error "Scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $port connect $net
    }
    return $net
}

proc add_buffer {name master input_net output_net x y} {
    global db
    set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The tie-off of a scan output is left unread once the chain drives the port: remove it, and
# the buffers and tie cells behind it that read nothing else.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "" || [string match *dbBTerm* $driver]} return
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} return
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

# Splits pins by x or y, in turn, until each group fits one buffer. The first part takes a whole
# number of full groups, so every group but one is full. Split at the median, 5,860 pins gave
# 1,024 groups of five or six.
proc split_groups {pins size {by_x 1}} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set index [expr {$by_x ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set half [expr {$groups / 2 * $size}]
    concat [split_groups [lrange $sorted 0 $half-1] $size [expr {!$by_x}]] \
        [split_groups [lrange $sorted $half end] $size [expr {!$by_x}]]
}

# A buffer tree from root_net to the pins, built level by level from the pins up.
proc build_tree {root_net pins prefix leaf_master master fanout} {
    set level 0
    set count 0
    while {[llength $pins] > $fanout} {
        set cell [expr {$level == 0 ? $leaf_master : $master}]
        set parents {}
        set index 0
        foreach group [split_groups $pins $fanout] {
            set net [new_net "${prefix}_net_${level}_$index"]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin iterm x y
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [add_buffer "${prefix}_${level}_$index" $cell $root_net $net $x $y]
            lappend parents [list [$buffer findITerm A] $x $y]
            incr index
            incr count
        }
        set pins $parents
        incr level
    }
    foreach pin $pins {
        [lindex $pin 0] connect $root_net
    }
    return $count
}

# FLOPS AND DOMAINS
set db [ord::get_db]
set flops {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} { error "Scan: [$inst getName] is clocked from '$clock'" }
    dict set flop_clock $inst $clock
    lappend flops $inst
}

# A flop that samples another domain, an unclocked port or a constant is the first stage of a
# synchronizer. Such a flop must not drive a scan output, so it never ends a chain.
set first_stages {}
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    set driver [source_of $net]
    set first 0
    if {$driver eq ""} {
        set first 1
    } elseif {[string match *dbBTerm* $driver]} {
        set first [expr {[$driver getName] in {rst_n presetn}}]
    } else {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            set first 1
        } elseif {[dict exists $flop_clock $source] && [dict get $flop_clock $source] ne [dict get $flop_clock $inst]} {
            set first 1
        }
    }
    if {$first} { dict set first_stages $inst 1 }
}

# CHAIN ORDER
# Each chain takes one band of its domain's flops, sorted by y. It runs east along the south half
# of its band and back west along the north half, so both ends lie near the west edge.
set chain 0
set chains {}
foreach {clock count} $chain_clocks {
    set members {}
    foreach inst $flops {
        if {[dict get $flop_clock $inst] eq $clock} { lappend members [list $inst {*}[centre $inst]] }
    }
    set members [lsort -integer -index 2 $members]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set part [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        set half [expr {[llength $part] / 2}]
        set order [concat [lsort -integer -index 1 [lrange $part 0 $half-1]] \
            [lsort -integer -decreasing -index 1 [lrange $part $half end]]]
        set order [lmap entry $order {lindex $entry 0}]

        # Move the last flop that is no first stage to the end.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stages [lindex $order $last]]} break
        }
        if {$last < 0} { error "Scan: chain $chain holds only first stages" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $chain $clock $order]
        incr chain
    }
}

# STITCHING
# Scan inputs and outputs get a buffer of their own at the chain's end flop.
foreach entry $chains {
    lassign $entry chain clock order
    set previous [port_net "scan_in\[$chain\]"]
    set first [lindex $order 0]
    set in_net [new_net "scan_in_${chain}_buffered"]
    add_buffer "scan_in_${chain}_buffer" sg13g2_buf_2 $previous $in_net {*}[centre $first]
    set previous $in_net
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    set out_port [[block] findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_unread $old_net
    }
    set out_net [new_net "scan_out_${chain}_port"]
    $out_port connect $out_net
    add_buffer "scan_out_${chain}_buffer" sg13g2_buf_2 $previous $out_net {*}[centre [lindex $order end]]
}

# SCAN ENABLE TREE
# Every SCE pin of the flops and every present load of scan_en hang on a tree of its own, since
# the case analysis on scan_en keeps the timing repair away from that net.
set enable_net [port_net scan_en]
set pins {}
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    lappend pins [list $iterm {*}[centre [$iterm getInst]]]
}
foreach inst $flops {
    set sce [$inst findITerm SCE]
    $sce disconnect
    lappend pins [list $sce {*}[centre $inst]]
}
set tree_buffers [build_tree $enable_net $pins scan_en_tree $tree_leaf_buffer $tree_buffer $tree_fanout]

# The port drives one buffer at its pin, which drives the top of the tree, so that the block's
# scan_en pin is one buffer input. With the top of the tree on the port net (two buffers 0.5 and
# 1.1 mm from the pin), the pin carried 0.26 pF of wire, which a timing view can give the chip
# only as a lumped load: the chip's driver then reads 0.12 ns slower than it is with the wire's
# resistance, and the shift views' hold arcs to pclk are that much too optimistic. The root stays
# in the region of the west pins' strip, or in one of its own where no strip reaches the pin.
set root_net [new_net scan_en_tree_net_root]
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set pin_box [[lindex [[[block] findBTerm scan_en] getBPins] 0] getBBox]
set core [[block] getCoreArea]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 5.0])}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 5.0])}]
set root [add_buffer scan_en_tree_root $tree_buffer $enable_net $root_net $root_x $root_y]
set root_group ""
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        if {$root_x >= [$box xMin] && $root_x <= [$box xMax] && $root_y >= [$box yMin] && $root_y <= [$box yMax]} {
            set root_group [lindex [$region getGroups] 0]
        }
    }
}
if {$root_group eq ""} {
    set half [dbu 15.0]
    set region [odb::dbRegion_create [block] scan_en_root_strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {max($root_x - $half, [$core xMin])}] [expr {max($root_y - $half, [$core yMin])}] \
        [expr {min($root_x + $half, [$core xMax])}] [expr {min($root_y + $half, [$core yMax])}]
    set root_group [odb::dbGroup_create $region scan_en_root]
}
$root_group addInst $root
incr tree_buffers

# Repair would otherwise rebuild the tree out of inverters and break its fanout limit.
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets {scan_en scan_en_tree_net_*}]

# CHAIN FILE
# One line for each chain: index, clock, length, first and last flop. The floorplan check reads it.
set file [open $build/scan_chains.txt w]
foreach entry $chains {
    lassign $entry chain clock order
    puts $file [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file
set file [open $build/scan_first_stages.txt w]
foreach inst [dict keys $first_stages] {
    puts $file [$inst getName]
}
close $file
puts "Scan: [llength $flops] flops in [llength $chains] chains, [dict size $first_stages] first stages kept off the chain ends, $tree_buffers scan_en buffers"
