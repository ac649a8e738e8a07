# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build $::env(BUILD_DIR)
set func_sdc $::env(FUNC_SDC)

# LAYOUTS
# Release 1.3's outline (xc) and the compact derivative's (xc_compact) are built from the same
# netlist by the same stages. The few settings that differ are chosen by the layout's name.
set layout_name [expr {[info exists ::env(LAYOUT_NAME)] && $::env(LAYOUT_NAME) ne "" ? $::env(LAYOUT_NAME) : "xc"}]
if {$layout_name ni {xc xc_compact}} { error "unknown layout $layout_name" }

# Liberty corners: the slow one times setup, the fast one hold. The RAMs' fast view is at -55 C.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set ram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc read_views {{corners slow}} {
    global platform sram ram_masters cell_corners ram_corners
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $ram_masters {
        read_lef $sram/lef/$master.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scene $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
        foreach master $ram_masters {
            read_liberty {*}$scene $sram/lib/${master}_[dict get $ram_corners $corner].lib
        }
    }
}

# Options that only the installed router takes come from the tools' set-up, as a dictionary of
# extra arguments by command (LAYOUT_OPTIONS names the file).
# The clock-slew aim of each layout, which the tree builder and the last ECO pass take.
source flow/correlation.tcl

set tool_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
}
proc tool_options {command} {
    global tool_options
    expr {[dict exists $tool_options $command] ? [dict get $tool_options $command] : {}}
}

# Share of each layer's tracks that global routing leaves to detailed routing. Crowding Metal2
# slows detailed routing most.
set route_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Each stage starts from the database of the one before it. Behind the clock tree the SDC
# propagates the clocks and takes the port budgets from the mean arrival.
proc open_stage {name {timing 1} {corners slow}} {
    global build platform func_sdc
    read_views $corners
    read_db $build/$name.odb
    if {$timing} {
        read_sdc $func_sdc
        source $platform/setRC.tcl
        set_kit_cut_resistances
        set_corner_rc $corners
    }
}

# PARASITICS
# Sign-off extracts with the platform's rules but the kit's cut resistances (20 ohm on Via1 to
# Via4, where the platform's RC set-up gives 2), and scales the capacitance by 1.12 at the slow
# corner and 0.88 at the fast one. The flow does the same, so that its slack is sign-off's.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88}

proc set_kit_cut_resistances {} {
    global cut_resistances
    dict for {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# DATA TRANSITION
# Repair holds data nets to 0.8 ns at the slow corner from global routing on. Release 1.0 left 283
# nets of the crossbar's select and data logic between 1.0 and 1.8 ns, where the single-strength
# gates that they drive lost most of the setup margin (run 025). Liberty's own limit is 2.5 ns.
# Placement's estimate reads these nets 1.5 to 2.4 times too fast, so the limit would only buy
# buffers there.
set data_transition 0.8
proc set_data_transition {} {
    global data_transition
    set_max_transition $data_transition [current_design]
}

# Estimates take the platform's wire values with the same cut resistances and capacitance scales,
# with two corrections on Metal1 to Metal5. Each layer's resistance is the kit's sheet resistance
# at the layer's minimum width, as sign-off extracts it, and so is the resistance of the wires
# that placement and the clock tree estimate (that of Metal2 to Metal5, all equal). The platform
# gives Metal1 8.5 ohm/um and Metal2 2.5 ohm/um where the kit gives 0.84 and 0.5: on global routes
# long clock nets then read up to 1.1 ns late, and a tree balanced with the platform's wires was
# 0.35 ns out of balance, which hold repair padded on some 600 endpoints (run 026). Each layer's capacitance is fitted to the extraction
# of release 1.0's routed layout (18,462 nets, run 025). The platform gives Metal1 none and Metal5
# 0.62 of the extracted, so repair on global routes saw long Metal5 nets of the crossbar's select
# logic about 1.4 times too light, and detailed routing then lost up to 0.5 ns on them.
set layer_capacitance {Metal1 8.87e-5 Metal2 9.95e-5 Metal3 1.540e-4 Metal4 1.580e-4 Metal5 1.391e-4}

# Sheet resistance over minimum width from the technology LEF, in kilohm per micron. The platform's
# RC set-up overwrites the layers' resistance in the database, so the LEF is read itself.
proc kit_resistance {name} {
    global platform
    set file [open $platform/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    set pattern [format {\nLAYER %s\s.*?\n\s*WIDTH\s+(\S+)\s*;.*?RESISTANCE RPERSQ\s+(\S+)\s*;} $name]
    if {![regexp $pattern $text -> width sheet]} {
        error "no width or sheet resistance of $name in the technology LEF"
    }
    expr {$sheet / $width / 1000.0}
}

proc set_corner_rc {corners} {
    global platform corner_capacitance cut_resistances layer_capacitance
    set file [open $platform/setRC.tcl]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set scale [dict get $corner_capacitance $corner]
        foreach {line layer resistance capacitance} [regexp -all -inline -line \
                {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
            if {[dict exists $layer_capacitance $layer]} {
                set capacitance [dict get $layer_capacitance $layer]
                set resistance [kit_resistance $layer]
            }
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$scene
        }
        foreach {line kind resistance capacitance} [regexp -all -inline -line \
                {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
            set_wire_rc -$kind -resistance [kit_resistance Metal3] -capacitance [expr {$capacitance * $scale}] {*}$scene
        }
        dict for {layer ohms} $cut_resistances {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] {*}$scene
        }
    }
}

# Extracts the routed design into STEM.spef, and reads it back at each corner with its capacitance
# scale. The database must be written before, since extraction drops the router's patches.
proc extract_corners {stem {corners {slow fast}}} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stem.spef
    read_corner_parasitics $stem $corners
}

proc read_corner_parasitics {stem {corners {slow fast}}} {
    global corner_capacitance
    set file [open $stem.spef]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [dict get $corner_capacitance $corner]
        set at [string first "*C_UNIT 1 PF" $text]
        if {$at < 0} { error "$stem.spef has no capacitance unit of 1 PF" }
        set file [open $stem.$corner.spef w]
        puts -nonewline $file [string replace $text $at [expr {$at + 11}] "*C_UNIT $scale PF"]
        close $file
        if {[llength $corners] > 1} {
            read_spef -corner $corner $stem.$corner.spef
        } else {
            read_spef $stem.$corner.spef
        }
    }
}

# SUPPLY CONNECTIONS
# The connection rules do not stay in the database, so every stage that adds cells states them
# again before it ties the new cells' supply pins. The RAMs' array supply joins the core supply.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
    set loose 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
        }
    }
    if {$loose > 0} { error "$loose supply pins are on no supply net" }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Writes one line "name value" into the stage's settings file, which the floorplan check reads.
proc record_setting {stage name value} {
    global build
    set file [open $build/$stage.settings a]
    puts $file "$name $value"
    close $file
}

# Legal places after an ECO's edits. Cells that kept their master are locked, so that only new
# and resized cells move. The compact layout's rows are nearly full, so there the cells within
# 40 to 80 um of a new or resized cell stay free as well: with all of them locked a resized leaf
# buffer found its nearest free site 430 um away (0.26 ns at its clock pins), and with none
# locked one neighbour of a resized leaf was pushed 140 um (run 035). Returns legalization's
# farthest move of a cell, as "distance name".
proc legalize_changed {masters} {
    global layout_name
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    set bin [dbu 40]
    set near {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] x y
        dict set near [expr {$x / $bin}],[expr {$y / $bin}] 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
                || [$inst getPlacementStatus] ne "PLACED"} continue
        if {$layout_name eq "xc_compact"} {
            lassign [$inst getLocation] x y
            set close 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    if {[dict exists $near [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]]} { set close 1 }
                }
            }
            if {$close} continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set farthest 0
    set farthest_name ""
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        lassign [dict get $places $name] x0 y0
        lassign [$inst getLocation] x y
        set moved [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$moved > $farthest} {
            set farthest $moved
            set farthest_name $name
        }
    }
    list [microns $farthest] $farthest_name
}

proc block {} { ord::get_db_block }
proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

proc ram_instances {} {
    global ram_masters
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $ram_masters} { lappend found $inst }
    }
    return $found
}

# NETS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return $port }
    }
    return ""
}

# The driver behind any buffers and inverters that repair put on the net.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return $driver }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# The flops behind a port, through the buffers that repair and buffer_ports put on its net.
proc port_flops {port} {
    set net [$port getNet]
    if {$net eq "NULL"} { return {} }
    if {[$port getIoType] eq "OUTPUT"} {
        set driver [source_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return {} }
        set inst [$driver getInst]
        return [expr {[$inst findITerm SCD] ne "NULL" || [string match sg13g2_df* [[$inst getMaster] getName]] ? [list $inst] : {}}]
    }
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# HOLD MARGINS
# Hold repair keeps 0.05 ns in hand everywhere, since 0.03 left 0.2 ps at sign-off on a scan
# input. The RAMs' inputs get 0.02 ns of clock uncertainty on top of the clocks' 0.05 ns, since
# the flow's hold slack at the RAM pins came within -0.015 to +0.010 ns of sign-off's on release
# 1.0 (run 025). Only the repair sees this; the SDC keeps 0.05 ns.
set hold_margin 0.05
set ram_hold_margin 0.02
proc set_ram_hold_margin {} {
    global ram_hold_margin
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold [expr {0.05 + $ram_hold_margin}] $pins
    return $pins
}

# Reports show the hold slack that the SDC gives.
proc clear_ram_hold_margin {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold 0.05 $pins
}

# RAM CLOCK LEAD
# The RAMs' Liberty asks their inputs to hold 0.36 to 0.41 ns after the clock at the fast corner
# with fast slews, and to be set up no time before it (negative setup), so every RAM input that a
# register drives through little logic needed about 0.4 ns of hold cells: 402 cells and 5,902
# um2 on 354 endpoints in run 036, whose map RAM inputs had 0.66 ns of setup slack with those
# cells' 1.2 ns on them. Clocking the RAMs early by the lead takes that hold from the tree, and
# gives the RAM read paths the same time.
set ram_clock_lead 0.30

proc clock_arrival_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

proc clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Gives each RAM a clock buffer of its own at the driver of the net on its branch whose arrival at
# the fast corner, with the buffer's delay, lies nearest the registers' mean less the lead. The
# buffer drives the wire to the RAM, so the tapped net takes one input pin and no long wire. Nets
# that already drive 8 sinks are passed over. Returns one line for each RAM.
set ram_clock_buffer sg13g2_buf_4
set ram_clock_buffer_delay 0.08
proc tap_ram_clocks {lead} {
    global ram_clock_buffer ram_clock_buffer_delay
    set sinks [dict get [::clock_arrival::sinks clk] fast]
    set target [expr {[::clock_arrival::mean $sinks] - $lead}]
    set master [[ord::get_db] findMaster $ram_clock_buffer]
    set found {}
    set index 0
    foreach inst [ram_instances] {
        set iterm [$inst findITerm A_CLK]
        set leaf [$iterm getNet]
        set start [clock_arrival_at [get_pins [$inst getName]/A_CLK] fast]
        set best ""
        set best_at 0.0
        set net $leaf
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq "" || [string match *dbBTerm* $driver]} break
            set cell [$driver getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
            set driver [driver_of $net]
            if {$driver eq "" || [string match *dbBTerm* $driver]} break
            set at [expr {[clock_arrival_at [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast] \
                + $ram_clock_buffer_delay}]
            if {[clock_loads $net] < 8 && ($best eq "" || abs($at - $target) < abs($best_at - $target))} {
                set best $net
                set best_at $at
                set best_driver [$driver getInst]
            }
        }
        if {$best eq "" || abs($best_at - $target) >= abs($start - $target)} {
            dict set found [$inst getName] [list [$leaf getName] $start $start]
            continue
        }
        set leaf_name [$leaf getName]
        set name ram_clkbuf_$index
        incr index
        set buffer [odb::dbInst_create [block] $master $name]
        set out [odb::dbNet_create [block] ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $out
        $iterm disconnect
        $iterm connect $out
        set box [$best_driver getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net $leaf
        while {[clock_loads $net] == 0} {
            set driver [driver_of $net]
            if {$driver eq "" || [string match *dbBTerm* $driver]} break
            set cell [$driver getInst]
            set up [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            set net $up
        }
        dict set found [$inst getName] [list $leaf_name $start [$best getName] $name]
    }
    estimate_parasitics -placement
    set lines {}
    dict for {ram entry} $found {
        set at [clock_arrival_at [get_pins $ram/A_CLK] fast]
        lassign $entry leaf start tap buffer
        if {$buffer eq ""} {
            lappend lines [format "%s stays on %s at %.3f ns (target %.3f)" $ram $leaf $start $target]
        } else {
            lappend lines [format "%s from %s at %.3f ns to %s behind %s at %.3f ns (target %.3f)" \
                $ram $leaf $start $buffer $tap $at $target]
        }
    }
    return $lines
}

# The cells between a RAM input and its driver that are not in the dictionary before (the instance
# names from before hold repair), each counted once.
proc ram_hold_cells {before} {
    set found {}
    foreach inst [ram_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "" || [string match *dbBTerm* $driver]} break
                set cell [$driver getInst]
                if {[dict exists $before [$cell getName]]} break
                dict set found [$cell getName] 1
                set net NULL
                foreach term [$cell getITerms] {
                    if {[$term isInputSignal]} { set net [$term getNet]; break }
                }
            }
        }
    }
    dict keys $found
}

# All hold cells (named hold* by the repair) between the RAM inputs and their drivers in the
# layout as it stands, walking back through buffers and delay cells.
proc ram_hold_cells_now {} {
    set found {}
    foreach inst [ram_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "" || [string match *dbBTerm* $driver]} break
                set cell [$driver getInst]
                if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} break
                if {[string match hold* [$cell getName]]} { dict set found [$cell getName] 1 }
                set net [[$cell findITerm A] getNet]
            }
        }
    }
    dict size $found
}

proc instance_names {} {
    set names {}
    foreach inst [[block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Markers in a report of the detailed router.
proc drc_markers {report} {
    if {![file exists $report]} { error "no report $report from the detailed router" }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# Signal nets named in a report of the detailed router.
proc marked_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names [string map {\\ {}} $name] 1
    }
    dict keys $names
}

# Markers that the router's checker finds on the routed design now.
proc detailed_route_markers {report} {
    file delete $report
    drt::check_drc -output_file $report
    drc_markers $report
}

# Setup at the slow corner, hold at the fast one, and the limits. A session of one corner reports
# both at that corner.
proc report_stage_timing {report {corners {slow fast}}} {
    set setup_corner [expr {[llength $corners] > 1 ? [list -corner slow] : {}}]
    set hold_corner [expr {[llength $corners] > 1 ? [list -corner fast] : {}}]
    report_worst_slack -max -digits 3 > $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_checks -path_delay max {*}$setup_corner -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min {*}$hold_corner -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair may size and buffer, but never with the cells that synthesis left out.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# Repair takes out buffers that it finds of no use and may hang loads on a port's own net, but
# every port that switches needs its buffer. The buffers at the ports and the ports' nets are kept
# as they are, from the scan stitching on; the clock ports are left to the tree.
proc keep_port_buffers {{skip {}}} {
    set kept 0
    foreach port [[block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getName] in {clk pclk}} continue
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$port getName]]} { set skipped 1 }
        }
        if {$skipped} continue
        # Supply nets stay free: a kept net is skipped when later cells are tied to the supplies.
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
        $net setDoNotTouch 1
    }
    return $kept
}

# SCAN
# Plain flops and their scan twins. The twin adds SCD (scan data) and SCE (scan enable).
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

