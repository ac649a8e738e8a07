source flow/settings.tcl
# No timing here: the SDC's exceptions would lose the flops that are rebuilt.
open_stage 1_floorplan 0

# SCAN TWINS
# The twin has two pins more than the plain flop, which odb's swapMaster refuses, so each flop is
# rebuilt under its own name with the same nets. SCD and SCE stay open until the chains are
# stitched after the first global placement.
set db [ord::get_db]
set swapped 0
foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    $inst rename "$name.plain"
    set twin [odb::dbInst_create [block] [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

set left 0
foreach inst [[block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "Scan: $left flops have no scan twin" }

file delete $build/2_scan.settings
record_setting 2_scan swapped_flops $swapped
save_stage 2_scan
