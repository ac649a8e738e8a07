// Scan shift of every chain of a netlist of xc, in shift mode with both resets inactive.
`timescale 1ns/1ps
module xc_scan_tb;

  localparam int CHAINS = 12;
  localparam int MARKER = 5;
  localparam realtime HALF_PERIOD = 20.0;  // 40 ns shift clocks

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  wire         ln_tx_valid, ln_tx_frame, ad_tx_valid, ad_tx_frame;
  wire         apb_ready, apb_slverr, apb_irq;
  wire  [31:0] ln_e_tx_data, ln_w_tx_data, ad_tx_data, apb_rdata;

  xc dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .sys_frame    (1'b0),
    .sys_valid    (1'b0),
    .ln_e_rx_data (32'd0),
    .ln_w_rx_data (32'd0),
    .ad_rx_data   (32'd0),
    .ln_e_tx_data (ln_e_tx_data),
    .ln_w_tx_data (ln_w_tx_data),
    .ad_tx_data   (ad_tx_data),
    .ln_tx_valid  (ln_tx_valid),
    .ln_tx_frame  (ln_tx_frame),
    .ad_tx_valid  (ad_tx_valid),
    .ad_tx_frame  (ad_tx_frame),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  bit on_pclk [CHAINS];
  int shifts;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      on_pclk[chain] = chain == CHAINS - 1;
      if (3 * length[chain] + MARKER > shifts) shifts = 3 * length[chain] + MARKER;
    end
  end

  // STREAM
  // Each chain is first flushed with zeros, then takes a marker (three ones, a zero, a one) and
  // 0011 repeated, until the pattern has filled the longest chain and come out at its end. The
  // marker has three ones in a row, which the repeated part never has.
  function automatic logic stream(int chain, int index);
    int offset = index - length[chain];
    if (offset < 0) return 1'b0;
    if (offset < MARKER) return offset != 3;
    return ((offset - MARKER) % 4) >= 2;
  endfunction

  // CLOCKS
  // pclk runs a quarter period behind clk, so that the two domains never share an edge.
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // SHIFT AND COMPARE
  // Each chain's input changes on the falling edge of its clock, after its output was sampled.
  int errors [CHAINS];
  int marker_at [CHAINS];
  int first_error [CHAINS];
  logic seen [CHAINS];

  task automatic shift_domain(bit pclk_domain);
    for (int count = 1; count <= shifts; count++) begin
      if (pclk_domain) @(negedge pclk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk[chain] != pclk_domain) continue;
        if (count >= length[chain]) begin
          if (scan_out[chain] !== stream(chain, count - length[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = count;
              seen[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
          if (marker_at[chain] < 0 && count > length[chain] && scan_out[chain] === 1'b1) marker_at[chain] = count;
        end
        scan_in[chain] = stream(chain, count);
      end
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      marker_at[chain] = -1;
      scan_in[chain] = stream(chain, 0);
    end
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    report();
  end

  // REPORT
  // The marker entered after "length" shifts, so the shifts between its entry and its
  // appearance are the flops that the chain really holds.
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string measured = marker_at[chain] < 0 ? "none" : $sformatf("%0d", marker_at[chain] - length[chain]);
      if (errors[chain] == 0) begin
        $display("CHAIN %0d %s length %0d measured %s: PASS", chain, on_pclk[chain] ? "pclk" : "clk",
                 length[chain], measured);
      end else begin
        $display("CHAIN %0d %s length %0d measured %s: FAIL, %0d of %0d compares wrong, first after %0d shifts (scan_out %b)",
                 chain, on_pclk[chain] ? "pclk" : "clk", length[chain], measured, errors[chain],
                 shifts - length[chain] + 1, first_error[chain], seen[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  endtask

endmodule
