// Clock gate cell, fault case
// The latch takes SCE alone, so the gate opens only in shift. Every proof
// of a unit whose gate must open in functional operation fails with it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
