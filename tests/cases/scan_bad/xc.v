// Twelve scan chains of three flops with two faults: chain 4 skips its middle flop, and the last
// flop of chain 5 takes its reset from the first flop of the chain, as a reset synchronizer
// without the test-mode bypass would.
module xc (clk, rst_n, pclk, presetn, sys_frame, sys_valid, ln_e_rx_data, ln_w_rx_data, ad_rx_data,
           ln_e_tx_data, ln_w_tx_data, ad_tx_data, ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame,
           apb_sel, apb_enable, apb_write, apb_addr, apb_wdata, apb_rdata, apb_ready, apb_slverr,
           apb_irq, scan_en, test_mode, scan_in, scan_out);
  input clk, rst_n, pclk, presetn, sys_frame, sys_valid;
  input [31:0] ln_e_rx_data, ln_w_rx_data, ad_rx_data;
  output [31:0] ln_e_tx_data, ln_w_tx_data, ad_tx_data;
  output ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame;
  input apb_sel, apb_enable, apb_write;
  input [11:0] apb_addr;
  input [31:0] apb_wdata;
  output [31:0] apb_rdata;
  output apb_ready, apb_slverr, apb_irq;
  input scan_en, test_mode;
  input [11:0] scan_in;
  output [11:0] scan_out;

  assign ln_e_tx_data = 32'd0;
  assign ln_w_tx_data = 32'd0;
  assign ad_tx_data = 32'd0;
  assign apb_rdata = 32'd0;
  assign {ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame, apb_ready, apb_slverr, apb_irq} = 7'd0;

  genvar chain;
  generate
    for (chain = 0; chain < 12; chain = chain + 1) begin : g_chain
      wire clock = chain == 11 ? pclk : clk;
      wire reset_n = chain == 11 ? presetn : rst_n;
      wire [2:0] q;
      wire second_scan = chain == 4 ? scan_in[chain] : q[0];
      wire third_reset = chain == 5 ? q[0] : reset_n;
      sg13g2_sdfrbpq_1 first (.Q(q[0]), .CLK(clock), .D(1'b0), .RESET_B(reset_n), .SCD(scan_in[chain]), .SCE(scan_en));
      sg13g2_sdfrbpq_1 second (.Q(q[1]), .CLK(clock), .D(1'b0), .RESET_B(reset_n), .SCD(second_scan), .SCE(scan_en));
      sg13g2_sdfrbpq_1 third (.Q(q[2]), .CLK(clock), .D(1'b0), .RESET_B(third_reset), .SCD(q[1]), .SCE(scan_en));
      sg13g2_buf_2 out_buffer (.X(scan_out[chain]), .A(q[2]));
    end
  endgenerate

endmodule
