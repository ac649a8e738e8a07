# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: the scan muxes select the chain, every clock gate is open, and the reset
# synchronizers pass rst_n and presetn straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers, so the tree's insertion
# delay does not come out of them.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# FUNCTIONAL PORTS
# The functional ports keep their func budgets, which are loose at 40 ns, so that no output that
# toggles while shifting is left unconstrained.

# System timing
set_input_delay {*}$core_edge -max 3.7 [get_ports {sys_frame sys_valid}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {sys_frame sys_valid}]

# Line ports
set line_inputs [get_ports {ln_e_rx_data[*] ln_w_rx_data[*]}]
set line_outputs [get_ports {ln_e_tx_data[*] ln_w_tx_data[*] ln_tx_frame ln_tx_valid}]
set_input_delay {*}$core_edge -max 3.3 $line_inputs
set_input_delay {*}$core_edge -min 0.0 $line_inputs
set_output_delay {*}$core_edge -max 3.3 $line_outputs
set_output_delay {*}$core_edge -min 0.0 $line_outputs

# Add/drop ports
set drop_inputs [get_ports {ad_rx_data[*]}]
set drop_outputs [get_ports {ad_tx_data[*] ad_tx_frame ad_tx_valid}]
set_input_delay {*}$core_edge -max 4.8 $drop_inputs
set_input_delay {*}$core_edge -min 0.0 $drop_inputs
set_output_delay {*}$core_edge -max 4.8 $drop_outputs
set_output_delay {*}$core_edge -min 0.0 $drop_outputs

# APB ports
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 10 shift in clk and chain 11 in pclk. The tester gets a quarter of the 40 ns period
# each way: scan_in is valid 10 ns after the edge, and scan_out is sampled 10 ns before the next.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10} { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10} { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_edge -max 10.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_edge -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[11]}]

# RESETS
# rst_n and presetn are asynchronous, and with test_mode set they reach every clear pin of their
# domain, so the bound covers the whole reset tree at half the shift period. Hold does not apply
# to an asynchronous input.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
# The request passes the two-flop synchronizer u_req_sync, and the held address, data and write
# flag are captured only once the synchronized request is seen, so each crossing path gets at
# most 5 ns (less than one clk period) in place of a clock relation. Hold does not apply
# between the two clocks.
set apb_to_core [get_cells {u_cdc_core.u_req_sync.stage* u_cdc_core.core_addr* u_cdc_core.core_wdata* u_cdc_core.core_write*}]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to $apb_to_core
set_false_path -hold -from [get_clocks pclk] -to $apb_to_core

# The acknowledge and the interrupt level pass u_ack_sync and u_irq_sync, and the read data and
# error flag are held while the acknowledge is high and taken only after it is synchronized.
# Same bound and reason.
set core_to_apb [get_cells {u_apb.u_ack_sync.stage* u_apb.u_irq_sync.stage* u_apb.apb_rdata* u_apb.apb_slverr*}]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
