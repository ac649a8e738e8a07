source flow/settings.tcl
set corner $::env(CORRELATION_CORNER)
set layout $::env(CORRELATION_LAYOUT)
set spef $::env(CORRELATION_SPEF)
set out $::env(CORRELATION_OUT)

# The flow times no typical corner. Sign-off's typical parasitics carry the extracted capacitance
# unscaled.
dict set cell_corners typ typ_1p20V_25C
dict set ram_corners typ typ_1p20V_25C
dict set corner_capacitance typ 1.0

# LAYOUT
read_views $corner
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# EXTRACTION
# With CORRELATION_EXTRACT set, the session only extracts the layout as the flow does and writes
# the SPEF unscaled.
if {[info exists ::env(CORRELATION_EXTRACT)] && $::env(CORRELATION_EXTRACT) ne ""} {
    set_kit_cut_resistances
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}

set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_kit_cut_resistances
set_corner_rc $corner

# The flow's SPEF is scaled to the corner as the flow scales it; sign-off's is read as written.
if {[info exists ::env(CORRELATION_SCALE)] && $::env(CORRELATION_SCALE) eq "1"} {
    set stem [file rootname $out]
    file copy -force $spef $stem.spef
    read_corner_parasitics $stem $corner
    file delete $stem.spef $stem.$corner.spef
} else {
    read_spef $spef
}

# RESULTS
set file [open $out.part w]
puts $file [format "corner %s" $corner]
puts $file [format "setup %.5f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "hold %.5f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set pins 0
foreach inst [get_cells *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    set pin [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
    if {$pin eq ""} continue
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    puts $file [format "pin %s %.5f" [get_full_name $pin] [expr {max($rise, $fall)}]]
    incr pins
}
puts $file "pins $pins"
close $file
file rename -force $out.part $out
