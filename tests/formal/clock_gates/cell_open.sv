// Clock gate cell, held open
// The reference design of the clock-gate proofs: GCLK is CLK, so every
// register behind the gate takes every edge, as if the gate were not there.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
