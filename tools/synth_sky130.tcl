lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# The cell library comes first, since it sets the time unit. The RAM macro has only a typical
# view (TT, 1.8 V, 25 C) in the PDK, so its timing here is an estimate.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macro sky130_sram_1kbyte_1rw1r_32x256_8
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram/lib/${macro}_TT_1p8V_25C.lib

# The LEFs give the wires of the process, so no wire-load model is used.
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cells/lef/sky130_fd_sc_hd.lef
read_lef -library $sram/lef/$macro.lef

# Probe cells carry shapes on every layer and the lpflow cells belong to power domains. Flops
# come out plain, as on IHP, and the clock gates with a test enable are instantiated in the
# wrappers and stay.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# DESIGN RULES
# The same register rules as the IHP synthesis, so both netlists hold the same registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
if {[info exists ::env(SESSIONS)] && $::env(SESSIONS) ne ""} {
    set parameters [list -parameter SESSIONS=$::env(SESSIONS)]
}
read_rtl -top xc {*}$parameters {*}$rtl_files

set ::core_period 12.860
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize
write_netlist -flat $out_dir/synth.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_memories > $out_dir/memories.rpt
