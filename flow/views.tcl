source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
read_views $corner
read_db $build/final.odb

# CONSTRAINTS
# The views are written from the functional constraints without the port driving cells, which
# name the slow library and would be counted into every arc of the fast view.
set file [open $func_sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views/func_view.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
set_kit_cut_resistances

# PARASITICS
# The slow session extracts the final layout once; each corner reads its own capacitance scale.
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/xc.spef
    set file [open $views/xc.spef]
    set text [read $file]
    close $file
    dict for {name scale} $corner_capacitance {
        set at [string first "*C_UNIT 1 PF" $text]
        if {$at < 0} { error "xc.spef has no capacitance unit of 1 PF" }
        set file [open $views/xc_$name.spef w]
        puts -nonewline $file [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
        close $file
    }
    file delete $views/xc.spef
}
read_spef $views/xc_$corner.spef

# TIMING VIEW
write_timing_model -library_name xc_[dict get $cell_corners $corner] $views/xc_[dict get $cell_corners $corner].lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/xc.lef
    write_verilog -remove_cells $fill_cells $views/xc.v
}
puts "Views: $corner written to $views"
