// sky130 map of the 64-word by 64-bit RAM onto two 256-word by 32-bit macros.
module xc_ram_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  // Only the read-write port is used. The read data arrive after the falling edge of the access
  // clock, so they are valid at the next rising edge, as on IHP.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_enable[3:0]),
    .addr0  ({2'b00, address}),
    .din0   (write_data[31:0]),
    .dout0  (read_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_enable[7:4]),
    .addr0  ({2'b00, address}),
    .din0   (write_data[63:32]),
    .dout0  (read_data[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
