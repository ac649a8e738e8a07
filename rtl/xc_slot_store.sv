// Slot store of one group of ingress bytes in a fill bank and a hold bank.
module xc_slot_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              i2_valid,
  input  logic [3:0]        i2_t,
  input  logic [11:0][7:0]  i2_data,
  output logic [143:0][7:0] hold
);

  logic [10:0] fill_enable;
  logic        hold_load;

  // SLOT DECODE
  always_comb begin
    for (int t = 0; t < 11; t++) begin
      fill_enable[t] = i2_valid & (i2_t == 4'(t));
    end
    hold_load = i2_valid & (i2_t == 4'd11);
  end

  // FILL BANK
  // Slot 11 has no fill byte, because the hold bank takes it straight from I2.
  for (genvar l = 0; l < 12; l++) begin : g_lane
    for (genvar t = 0; t < 11; t++) begin : g_slot
      logic       fill_clk;
      logic [7:0] fill;

      xc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_enable[t]),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
          fill <= '0;
        end else begin
          fill <= i2_data[l];
        end
      end
    end
  end

  // HOLD BANK
  // One gate per bit plane, so each plane keeps its own gated clock.
  for (genvar k = 0; k < 8; k++) begin : g_plane
    logic         hold_clk;
    logic [143:0] plane_next;
    logic [143:0] plane;

    xc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    for (genvar l = 0; l < 12; l++) begin : g_source
      for (genvar t = 0; t < 11; t++) begin : g_fill
        assign plane_next[12*l + t] = g_lane[l].g_slot[t].fill[k];
      end
      assign plane_next[12*l + 11] = i2_data[l][k];
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        plane <= '0;
      end else begin
        plane <= plane_next;
      end
    end

    for (genvar s = 0; s < 144; s++) begin : g_slot
      assign hold[s][k] = plane[s];
    end
  end

endmodule
