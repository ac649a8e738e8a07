// Ingress I1 and I2 registers of one 32-bit port.
module xc_port_rx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     rx_data,
  output logic [3:0][7:0] i2_data
);

  logic [3:0][7:0] i1_data;

  // Byte lane 0 is bits 31:24, which is element 3 of the packed input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1_data <= '0;
      i2_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        i1_data[b] <= rx_data[31 - 8*b -: 8];
      end
      i2_data <= i1_data;
    end
  end

endmodule
