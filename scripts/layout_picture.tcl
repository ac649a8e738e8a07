# PLACED LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout_placed.png"}]
set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build/5_place.def"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/lef/$master.lef
}
read_def $layout

# Cells, macros, pins and signal wires, without the Metal1 rails, which would cover the rows.
if {![info exists ::env(MARK_CELLS)]} {
    save_image -width 640 -display_option {Layers/Metal1 false} $picture
    exit
}

# ECO PICTURE
# The area around an ECO's new cells, with cells and macros only. The new cells are written to
# PICTURE.marks as pixel boxes, which the picture step draws, since the session has no selection
# without its window.
set file [open $::env(MARK_CELLS)]
set marked [lmap name [split [string trim [read $file]] \n] { [ord::get_db_block] findInst $name }]
close $file
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set margin [expr {[info exists ::env(MARK_MARGIN)] ? $::env(MARK_MARGIN) : 40}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap inst $marked { [$inst getBBox] xMin }]] / $units - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $marked { [$inst getBBox] yMin }]] / $units - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap inst $marked { [$inst getBBox] xMax }]] / $units + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $marked { [$inst getBBox] yMax }]] / $units + $margin}]
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend hidden -display_option [list "Layers/[$layer getName]" false] }
}
save_image -width 640 -area [list $x0 $y0 $x1 $y1] {*}$hidden $picture
set scale [expr {640.0 / ($x1 - $x0)}]
set marks [open $picture.marks w]
foreach inst $marked {
    set box [$inst getBBox]
    set left [expr {round(([$box xMin] / $units - $x0) * $scale) - 2}]
    set right [expr {round(([$box xMax] / $units - $x0) * $scale) + 2}]
    set top [expr {round(($y1 - [$box yMax] / $units) * $scale) - 2}]
    set bottom [expr {round(($y1 - [$box yMin] / $units) * $scale) + 2}]
    puts $marks "rectangle $left,$top $right,$bottom"
}
close $marks
