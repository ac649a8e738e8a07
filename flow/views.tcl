source flow/settings.tcl
set corners $::env(VIEW_CORNERS)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
read_views $corners
read_db $build/final.odb

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# CONSTRAINTS
# The timing views are written from their mode's constraints without the port driving cells,
# which name the slow library and would be counted into every arc of the fast view. The chip's
# constraints keep them, as sign-off does.
# The shift views also leave scan_en free, because it switches between the shift and the capture
# cycle and the chip must time it to the scan flops and clock gates. Held at 1 it has no arcs.
set ::clock_tree_built 1
if {[llength $corners] == 1} {
    set mode_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
    regsub -all -line {^set_driving_cell .*$} [read_text $mode_sdc] {} text
    if {$mode eq "shift" && ![regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text]} {
        error "$mode_sdc does not hold scan_en"
    }
    set view_sdc $build/${mode}_view.sdc
    write_text $view_sdc $text
    read_sdc $view_sdc
} else {
    read_sdc $func_sdc
}
source $platform/setRC.tcl
set_kit_cut_resistances

# PARASITICS
# The functional slow session extracts the final layout once, and each corner reads it with its own
# capacitance scale.
if {$corners eq "slow" && $mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/xc.spef
    set text [read_text $views/xc.spef]
    dict for {name scale} $corner_capacitance {
        set at [string first "*C_UNIT 1 PF" $text]
        if {$at < 0} { error "xc.spef has no capacitance unit of 1 PF" }
        write_text $views/xc_$name.spef [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
    }
    file delete $views/xc.spef
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scene $views/xc_$corner.spef
}

# TIMING VIEW
# The model's own area is the sum of its cells. The chip places the block by its outline, so the
# view gives the die area instead.
if {[llength $corners] == 1} {
    set library xc_[dict get $cell_corners $corners]
    if {$mode ne "func"} {
        set library xc_${mode}_[dict get $cell_corners $corners]
    }
    write_timing_model -library_name $library $views/$library.lib
    set die [[block] getDieArea]
    set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    set text [read_text $views/$library.lib]
    if {![regsub {(\n    area : )[0-9.]+;} $text "\\1[format %.3f $area];" text]} {
        error "$library.lib has no cell area"
    }
    write_text $views/$library.lib $text
}

# ABSTRACT AND NETLIST
# The abstract blocks every layer in use over the whole die. TopMetal1 holds nothing but the
# supply straps, which are the block's VDD and VSS pins, so its blockage is taken out to leave
# the chip's grid free to land on them.
if {$corners eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/xc.lef
    set text [read_text $views/xc.lef]
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} { error "xc.lef has no obstructions" }
    set section [string range $text {*}$obstructions]
    regsub -all {    LAYER (TopMetal1|TopVia\d|TopMetal2) ;\n(     RECT [^\n]*\n)*} $section {} section
    write_text $views/xc.lef [string replace $text {*}$obstructions $section]
    write_verilog -remove_cells $fill_cells $views/xc.v
}

# CHIP CONSTRAINTS
# The block's constraints take their port budgets from the mean clock arrival through procedures
# of the sign-off installation. The chip gets them with the reference register and the mean
# arrival at each corner written out, so that they read alone.
proc chip_constraints {source target references} {
    set text [read_text $source]
    set replacement "\n# Port budgets count from the block's mean clock arrival at its registers, not from the clock\n"
    append replacement "# pins. Each reference pin is that of the register nearest the mean at every corner. The\n"
    append replacement "# mean arrival after the clock pin is:\n"
    dict for {clock reference} $references {
        set arrivals [lmap {corner time} [dict get $reference arrivals] { format "%.3f ns at %s" $time $corner }]
        append replacement "#   $clock: [join $arrivals {, }]\n"
    }
    append replacement "# Timed against the Liberty views, whose arcs count from the clock pins, a budget needs\n"
    append replacement "# that figure added.\n"
    dict for {clock reference} $references {
        append replacement "set ${clock}_reference \[get_pins {[dict get $reference pin]}\]\n"
    }
    set replacement [string map {\\ \\\\ & \\&} $replacement]
    set procedures {\n# Port budgets count from[^\n]*\n(#[^\n]*\n)*source /opt/signoff/sdc.tcl\nset core_edge \[at_mean_arrival clk\]\nset apb_edge \[at_mean_arrival pclk\]\n}
    if {![regsub $procedures $text $replacement text]} { error "$source: no port budget procedures to replace" }
    set conditional {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}}
    set propagated "# The block comes with its clock trees built.\nset_propagated_clock \[all_clocks\]"
    if {![regsub $conditional $text $propagated text]} { error "$source: no propagated clocks to fix" }
    regsub -all {\{\*\}\$core_edge} $text {-clock clk -reference_pin $clk_reference} text
    regsub -all {\{\*\}\$apb_edge} $text {-clock pclk -reference_pin $pclk_reference} text
    if {[regexp {source |at_mean_arrival|mean_clock_arrival|_edge\M} $text found]} {
        error "$source: '$found' is left in the chip constraints"
    }
    write_text $target $text
}

if {[llength $corners] > 1} {
    set references {}
    foreach clock {clk pclk} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "no reference register for $clock" }
        dict set references $clock pin [get_full_name [lindex $words $at+1]]
        foreach corner $corners {
            dict set references $clock arrivals [dict get $cell_corners $corner] [mean_clock_arrival $clock $corner]
        }
    }
    foreach mode {func shift} {
        chip_constraints constraints/$mode.sdc $views/$mode.sdc $references
    }
}
puts "Views: $corners written to $views"
