// Ingress group that carries J1 for a given STS-1 pointer.
module xc_j1_position (
  input  logic [9:0] pointer,
  output logic [9:0] group
);

  // J1 sits in row 3 + P div 87 and column 3 + P mod 87, which is group P + 273 + 3 * (P div 87).
  // Rows 9 to 11 are rows 0 to 2 of the next frame, so 810 comes off for P of 522 and up. The
  // offset then depends on the quotient alone, and the sum is taken modulo 1024.
  logic [3:0] quotient;
  logic [9:0] offset;

  always_comb begin
    quotient = 4'd0;
    for (int k = 1; k <= 8; k++) begin
      if (pointer >= 10'(87 * k)) begin
        quotient = 4'(k);
      end
    end

    case (quotient)
      4'd0:    offset = 10'd273;
      4'd1:    offset = 10'd276;
      4'd2:    offset = 10'd279;
      4'd3:    offset = 10'd282;
      4'd4:    offset = 10'd285;
      4'd5:    offset = 10'd288;
      4'd6:    offset = 10'd505;
      4'd7:    offset = 10'd508;
      default: offset = 10'd511;
    endcase

    group = pointer + offset;
  end

endmodule
