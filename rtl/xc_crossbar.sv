// Crossbar of 12 egress lanes, each selecting one of the 144 held bytes.
module xc_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              i2_valid,
  input  logic [11:0][7:0]  sel,
  input  logic [143:0][7:0] hold,
  output logic [11:0][7:0]  x_data
);

  logic [11:0][7:0] selected;

  // BIT PLANES
  // Each plane sees bit k of every code from 0 to 255. Codes 144 to 255 read as ones, so a code of
  // 144 or more gives 0xFF, and the select bits drive four levels of mux4 directly with no decode.
  for (genvar k = 0; k < 8; k++) begin : g_plane
    logic [63:0][3:0] column;

    for (genvar code = 0; code < 256; code++) begin : g_code
      if (code < 144) begin : g_slot
        assign column[code / 4][code % 4] = hold[code][k];
      end else begin : g_ais
        assign column[code / 4][code % 4] = 1'b1;
      end
    end

    for (genvar l = 0; l < 12; l++) begin : g_lane
      logic [15:0][3:0] level1;
      logic [3:0][3:0]  level2;
      logic [3:0]       level3;

      // mux4 levels
      for (genvar i = 0; i < 64; i++) begin : g_level1
        assign level1[i / 4][i % 4] = column[i][sel[l][1:0]];
      end
      for (genvar i = 0; i < 16; i++) begin : g_level2
        assign level2[i / 4][i % 4] = level1[i][sel[l][3:2]];
      end
      for (genvar i = 0; i < 4; i++) begin : g_level3
        assign level3[i] = level2[i][sel[l][5:4]];
      end
      assign selected[l][k] = level3[sel[l][7:6]];
    end
  end

  // X REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_data <= '0;
    end else if (i2_valid) begin
      x_data <= selected;
    end
  end

endmodule
