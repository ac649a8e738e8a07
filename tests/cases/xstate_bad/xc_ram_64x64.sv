// IHP map of the 64-word by 64-bit RAM, with a write mask that leaves bytes 1 to 7 unwritten.
module xc_ram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  // Fault: only the lowest byte gets a write mask, so the upper bytes of every word stay
  // unknown after the reset sweep.
  assign bit_mask = {56'd0, byte_enable};

  // The built-in test port is tied off, and A_DLY selects the default read timing.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
