// Ingress slot position, and egress valid and frame pulse.
module xc_timing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sys_frame,
  input  logic       sys_valid,
  output logic       i1_valid,
  output logic       i1_frame,
  output logic [3:0] i1_t,
  output logic [9:0] i1_group,
  output logic       i1_parity,
  output logic       aligned,
  output logic       i2_valid,
  output logic [3:0] i2_t,
  output logic [9:0] i2_group,
  output logic       i2_parity,
  output logic       x_valid,
  output logic       e1_valid,
  output logic       ln_tx_valid,
  output logic       ad_tx_valid,
  output logic       ln_tx_frame,
  output logic       ad_tx_frame
);

  localparam logic [3:0] LAST_T     = 4'd11;
  localparam logic [9:0] LAST_GROUP = 10'd809;

  logic       last_t;
  logic       last_group;
  logic [3:0] next_t;
  logic [9:0] next_group;
  logic       frame_start;
  logic       i2_egress_frame;
  logic       x_frame;
  logic       e1_frame;

  // NEXT POSITION
  // The counters hold the position of the last valid byte, so the free-running next position is
  // ready before sys_frame arrives and the pin only clears it.
  always_comb begin
    last_t      = i1_t == LAST_T;
    last_group  = i1_group == LAST_GROUP;
    next_t      = last_t ? 4'd0 : i1_t + 4'd1;
    next_group  = i1_group;
    if (last_t) begin
      next_group = last_group ? 10'd0 : i1_group + 10'd1;
    end
    frame_start = sys_frame | (last_t & last_group);
  end

  // I1 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1_valid  <= 1'b0;
      i1_frame  <= 1'b0;
      i1_t      <= '0;
      i1_group  <= '0;
      i1_parity <= 1'b0;
      aligned   <= 1'b0;
    end else begin
      i1_valid <= sys_valid;
      i1_frame <= sys_frame & sys_valid;
      if (sys_valid) begin
        if (sys_frame) begin
          i1_t     <= 4'd0;
          i1_group <= 10'd0;
          aligned  <= 1'b1;
        end else begin
          i1_t     <= next_t;
          i1_group <= next_group;
        end
        if (frame_start) begin
          i1_parity <= ~i1_parity;
        end
      end
    end
  end

  // I2 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i2_valid        <= 1'b0;
      i2_t            <= '0;
      i2_group        <= '0;
      i2_parity       <= 1'b0;
      i2_egress_frame <= 1'b0;
    end else begin
      i2_valid        <= i1_valid;
      i2_t            <= i1_t;
      i2_group        <= i1_group;
      i2_parity       <= i1_parity;
      i2_egress_frame <= i1_valid & aligned & (i1_t == 4'd0) & (i1_group == 10'd1);
    end
  end

  // EGRESS VALID AND FRAME
  // Egress group 0 slot 0 is selected while I2 holds ingress group 1 slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid     <= 1'b0;
      x_frame     <= 1'b0;
      e1_valid    <= 1'b0;
      e1_frame    <= 1'b0;
      ln_tx_valid <= 1'b0;
      ad_tx_valid <= 1'b0;
      ln_tx_frame <= 1'b0;
      ad_tx_frame <= 1'b0;
    end else begin
      x_valid     <= i2_valid;
      x_frame     <= i2_egress_frame;
      e1_valid    <= x_valid;
      e1_frame    <= x_frame;
      ln_tx_valid <= e1_valid;
      ad_tx_valid <= e1_valid;
      ln_tx_frame <= e1_frame;
      ad_tx_frame <= e1_frame;
    end
  end

endmodule
