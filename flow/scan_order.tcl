# SCAN ORDER BY CLOCK LEAF
# Sourced by the clock tree stage once the tree is built. Each chain keeps its flops and its first
# and last flop, and takes the others leaf by leaf, the leaves in the order that placement gave
# the chain. A hop between two leaves sees their skew in shift mode, and release 1.0 needed 366
# hold cells on such hops, where no hop within a leaf needed one (run 025).

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    return ""
}

# The next flop of a chain from a net: on the net itself, or behind buffers and inverter pairs that
# repair put on it, up to 12 deep. Where a chain taps a flop's functional output, repair can put
# six or more cells on the way (walk_slot[6] of the pointer engine, run 036). The cells passed
# are added to the list named by passed.
proc next_flop {net passed_name {depth 0} {inverted 0}} {
    upvar $passed_name passed
    set flop [expr {$inverted ? "" : [scan_load $net]}]
    if {$flop ne "" || $depth > 12} { return $flop }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
        if {[string match scan_out_* [$inst getName]]} continue
        set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$out eq "NULL"} continue
        set flop [next_flop $out passed [expr {$depth + 1}] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
        if {$flop ne ""} {
            lappend passed $inst
            return $flop
        }
    }
    return ""
}

proc chain_order {chain passed_name} {
    upvar $passed_name passed
    set buffer [[block] findInst "scan_in_${chain}_buffer"]
    if {$buffer eq "NULL"} { error "Scan order: no input buffer of chain $chain" }
    set net [[$buffer findITerm X] getNet]
    set order {}
    set seen {}
    while {1} {
        set flop [next_flop $net passed]
        if {$flop eq ""} break
        if {[dict exists $seen [$flop getName]]} { error "Scan order: chain $chain loops at [$flop getName]" }
        dict set seen [$flop getName] 1
        lappend order $flop
        set net [[$flop findITerm Q] getNet]
    }
    set out_buffer [[block] findInst "scan_out_${chain}_buffer"]
    if {[llength $order] < 2 || $out_buffer eq "NULL" || ![reaches $net $out_buffer]} {
        error "Scan order: chain $chain does not reach its output buffer"
    }
    return $order
}

proc reaches {net target {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $target} { return 1 }
        if {$depth > 12 || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
        set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL" && [reaches $out $target [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}

set hops_before 0
set hops_after 0
set removed 0
for {set chain 0} {$chain < 12} {incr chain} {
    set passed {}
    set order [chain_order $chain passed]
    set first [lindex $order 0]
    set last [lindex $order end]

    # LEAVES IN CHAIN ORDER
    set leaves {}
    set index 0
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $flop $index]
        incr index
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        set mean [expr {double($sum) / [llength $members]}]
        foreach member $members {
            if {[lindex $member 0] eq $first} { set mean -1.0 }
            if {[lindex $member 0] eq $last} { set mean 1e9 }
        }
        lappend groups [list $mean [lsort -integer -index 1 $members]]
    }
    set new_order {}
    foreach group [lsort -real -index 0 $groups] {
        foreach member [lindex $group 1] {
            set flop [lindex $member 0]
            if {$flop ne $first && $flop ne $last} { lappend new_order $flop }
        }
    }
    set new_order [concat [list $first] $new_order [list $last]]
    if {[llength $new_order] != [llength $order]} { error "Scan order: chain $chain lost flops" }

    # HOPS BETWEEN LEAVES
    foreach list_name {order new_order} counter {hops_before hops_after} {
        set previous ""
        foreach flop [set $list_name] {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} { incr $counter }
            set previous $leaf
        }
    }

    # STITCHING
    set previous $first
    foreach flop [lrange $new_order 1 end] {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect [[$previous findITerm Q] getNet]
        set previous $flop
    }

    # Buffers that repair put on the old hops now drive nothing.
    foreach inst $passed {
        set out [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        set loads 0
        foreach iterm [$out getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
        }
    }
}
puts "Scan order: $hops_before hops between clock leaves before, $hops_after after, $removed buffers of old hops removed"
