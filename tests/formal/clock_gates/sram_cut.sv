// Input buffer macro, cut
// The read data become an input of the proof, shared by both copies, and the
// macro's inputs are compared as outputs. Keep holds the inputs through the
// optimization ahead of the expose, which would otherwise remove every
// register that feeds only the macro.
module rcs_sram_512x64 (
  input  logic        clk,
  (* keep *) input  logic        wen,
  (* keep *) input  logic        ren,
  (* keep *) input  logic [8:0]  addr,
  (* keep *) input  logic [63:0] din,
  output logic [63:0] dout
);

  assign dout = '0;

endmodule
