source flow/settings.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
file delete $build/$stage.settings

read_views slow
read_db $::env(ECO_START)
read_sdc $func_sdc
source $platform/setRC.tcl
set_kit_cut_resistances
set_corner_rc slow
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# BASE
# Every cell with its master, place, orientation and status, every net's pins, and a signature of
# every net's wires, so that the stage can show what it left alone.
proc base_layers {} {
    set cells {}
    foreach inst [[block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    lsort -index 0 $cells
}

proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc wire_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# TIE OUTPUTS
# A tie cell with its output open has no pin on any net, so sign-off's netlist reader leaves it
# out and would count it as added once the change uses it. Each such output gets a net of its
# own, with no wire.
set opened 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
        set net [odb::dbNet_create [block] [$inst getName]_net]
        $net setSigType SIGNAL
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $kept
        incr opened
    }
}
puts "ECO: $opened open tie outputs given a net"

# The base with these nets is the start that sign-off compares the change with.
write_def $build/${stage}_start.def

set base_cells [base_layers]
set base_pins [net_pins]
set base_wires [wire_signatures]
global_route -start_incremental

# EDITS
# Each edit moves one pin of a placed cell to another net. The spares, their tie nets and the
# version bits are kept from repair by dont_touch, which also refuses a new connection, so it is
# lifted around each edit and set again.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[block] findInst [database_name $name]]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc net_of {name} {
    set net [[block] findNet [database_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [database_name $name]]
        $net setSigType SIGNAL
    }
    return $net
}

proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept {}
    foreach object [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
        if {[$object isDoNotTouch]} {
            lappend kept $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $kept { $object setDoNotTouch 1 }
}

set rewired {}
proc move_pin {name pin net_name} {
    dict set ::rewired [database_name $name] 1
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    connect_pin $iterm [net_of $net_name]
}

proc tie_pin {name pin tie_name} {
    set tie [find_inst $tie_name]
    set output [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    dict set ::rewired [database_name $name] 1
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    connect_pin $iterm [$output getNet]
}

source $::env(ECO_PATCH)
set file [open $build/${stage}_cells.txt w]
puts $file [join [dict keys $rewired] \n]
close $file

if {[base_layers] ne $base_cells} {
    error "the edits changed the base layers: a cell was added, removed, moved or resized"
}

# WIRES OF CHANGED NETS
# A net that gained or lost a pin loses its wires and is routed anew.
set changed_nets {}
set new_nets 0
set now_pins [net_pins]
dict for {name pins} $now_pins {
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $pins} continue
    if {![dict exists $base_pins $name]} { incr new_nets }
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed_nets $name
}
global_route -end_incremental
puts "ECO: [llength $changed_nets] nets to route, $new_nets of them new"

# ROUTING
# Antenna repair would add diodes, which a metal-only change cannot, so a violation stops the
# stage. A net marked by the router is routed again with the changed nets.
set drc_report $build/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set marked_again {}
for {set round 1} {$round <= 3} {incr round} {
    set markers [drc_markers $drc_report]
    puts "ECO: detailed route round $round, $markers routing markers"
    if {$markers == 0} break
    foreach name [marked_nets $drc_report] {
        set net [[block] findNet [database_name $name]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend marked_again [$net getName]
    }
    detailed_route -output_drc $drc_report -verbose 1
}
set antennas [check_antennas]

if {[base_layers] ne $base_cells} {
    error "routing changed the base layers"
}

# NETS ROUTED
# The changed nets, the nets marked by the router, and every other net whose wires differ from
# the base's. The signature misses a wire that moved within its box with the same length and
# shape count, which sign-off's count of rerouted nets does see.
set moved {}
dict for {name signature} [wire_signatures] {
    if {[lsearch -exact $changed_nets $name] >= 0} continue
    if {[dict exists $base_wires $name] && [dict get $base_wires $name] eq $signature} continue
    lappend moved $name
}
foreach name [lsort [dict keys $base_wires]] {
    if {[lsearch -exact $changed_nets $name] >= 0} continue
    if {[[[block] findNet $name] getWire] eq "NULL"} { lappend moved $name }
}
proc wire_length {name} {
    set wire [[[block] findNet $name] getWire]
    expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

set file [open $build/${stage}_nets.txt w]
foreach name [lsort $changed_nets] {
    puts $file "[expr {[dict exists $base_pins $name] ? "pins" : "new"}] $name [wire_length $name]"
}
foreach name [lsort -unique $moved] {
    puts $file "moved $name [wire_length $name]"
}
close $file

# The longest new net, and the changed net whose wire grew most against the base.
set longest {0 {}}
set grown {0 {}}
foreach name $changed_nets {
    set length [wire_length $name]
    if {![dict exists $base_pins $name]} {
        if {$length > [lindex $longest 0]} { set longest [list $length $name] }
        continue
    }
    set before [expr {[dict exists $base_wires $name] ? [lindex [dict get $base_wires $name] 0] : 0}]
    if {$length - $before > [lindex $grown 0]} { set grown [list [expr {$length - $before}] $name] }
}
puts [format "ECO: %d nets routed for the change, %d more that the router marked, %d untouched nets with other wires" \
    [llength $changed_nets] [llength [lsort -unique $marked_again]] [llength [lsort -unique $moved]]]
puts [format "ECO: longest new net %s, %.1f um; most wire added to a changed net %s, %.1f um" \
    [lindex $longest 1] [microns [lindex $longest 0]] [lindex $grown 1] [microns [lindex $grown 0]]]

record_setting $stage changed_nets [llength $changed_nets]
record_setting $stage new_nets $new_nets
record_setting $stage moved_nets [llength [lsort -unique $moved]]
save_stage $stage

# CHECKS AND EXTRACTION
set violations [detailed_route_markers $drc_report]
puts "ECO: $violations routing violations, $antennas antenna violations"
record_setting $stage violations $violations
record_setting $stage antenna_violations $antennas
extract_corners $build/$stage slow
if {$violations > 0 || $antennas > 0} {
    error "the metal change leaves $violations routing and $antennas antenna violations"
}
