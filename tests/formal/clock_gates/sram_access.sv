// Combining memory macro, cut
module rcs_sram_512x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // record each access at the macro's clock
  // The lane clocks its macro from the gate, so the proof compares this
  // record rather than the pins, and an access that the gate drops or adds
  // shows in the next step. Keep holds it through the optimization ahead of
  // the expose, which would otherwise remove it and every register that
  // feeds only the macro.
  (* keep *) logic [74:0] access;

  always_ff @(posedge clk) begin
    if (wen || ren) begin
      access <= {wen, ren, addr, din};
    end
  end

  // leave the read data to the proof
  assign dout = '0;

endmodule
