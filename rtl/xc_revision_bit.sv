// One bit of the register set version, a kept cell on a tied input.
(* dont_touch = "true" *)
module xc_revision_bit (
  input  logic level,
  output logic value
);

  // Synthesis keeps this module apart, so the tie cell at its input stays in the layout and a
  // metal-only release can move the input to a tie of the other level.
  assign value = level;

endmodule
