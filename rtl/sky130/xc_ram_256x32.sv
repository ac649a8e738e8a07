// sky130 map of the 256-word by 32-bit RAM onto one macro.
module xc_ram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  byte_enable,
  output logic [31:0] read_data
);

  // Only the read-write port is used. The read data arrive after the falling edge of the access
  // clock, so they are valid at the next rising edge, as on IHP.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (byte_enable),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
