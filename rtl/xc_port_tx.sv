// Egress E1 insert register and E2 output register of one 32-bit port.
module xc_port_tx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            x_valid,
  input  logic            e1_valid,
  input  logic [3:0][7:0] x_data,
  input  logic [3:0]      ins_en,
  input  logic [3:0][7:0] ins_byte,
  output logic [31:0]     tx_data
);

  logic [3:0][7:0] e1_data;
  logic [3:0][7:0] e2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_data <= '0;
    end else if (x_valid) begin
      for (int b = 0; b < 4; b++) begin
        e1_data[b] <= ins_en[b] ? ins_byte[b] : x_data[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_data <= '0;
    end else if (e1_valid) begin
      e2_data <= e1_data;
    end
  end

  // Byte lane 0 leaves on bits 31:24.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tx_data[31 - 8*b -: 8] = e2_data[b];
    end
  end

endmodule
