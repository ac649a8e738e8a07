// Each gated clock pulse must start at a rising edge of clk and end at the next falling edge,
// as a gate whose latch is open in the low phase gives. The pulse is compared with the bench's
// own clk, not with the cell's clock pin, so a gate on an inverted clock shows.
module xc_tb_gate_check (
  input wire gated_clk
);

  realtime rise_time;

  always @(posedge gated_clk) begin
    rise_time = $realtime;
    if (xc_tb.clk !== 1'b1 || $realtime - xc_tb.clk_fall_time > xc_tb.clk_period / 2.0 + 0.01)
      xc_tb.fail($sformatf("%m: gated clock rose without a rising edge of clk"));
  end

  always @(negedge gated_clk) begin
    if (xc_tb.clk !== 1'b0)
      xc_tb.fail($sformatf("%m: gated clock fell while clk was high"));
    else if ($realtime - rise_time > xc_tb.clk_period / 2.0 + 0.01)
      xc_tb.fail($sformatf("%m: gated clock stayed high through a low phase of clk"));
  end

endmodule

// Every instance of the IHP gate cell gets the check, in the RTL and in a netlist.
bind sg13g2_slgcp_1 xc_tb_gate_check u_gate_check (.gated_clk(GCLK));
