// Clock gate
module rcs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

`ifdef RCS_CG_STATS
  // Simulation only: the share of clock edges that the gate passes, printed at the end of a run
  // as "cg_stats <instance> <edges passed> <edges>". Edges count from the first after
  // +cg_from_ns (default 0) to the last before +cg_to_ns (default: the end of the run).
  longint unsigned edges_on = 0;
  longint unsigned edges_all = 0;
  real from_ns = 0.0;
  real to_ns = 1.0e18;
  initial begin
    void'($value$plusargs("cg_from_ns=%f", from_ns));
    void'($value$plusargs("cg_to_ns=%f", to_ns));
  end
  always @(posedge clk) begin
    if ($realtime >= from_ns * 1.0ns && $realtime < to_ns * 1.0ns) begin
      edges_all <= edges_all + 1;
      if (enable || scan_en) begin
        edges_on <= edges_on + 1;
      end
    end
  end
  final begin
    $display("cg_stats %m %0d %0d", edges_on, edges_all);
  end
`endif

endmodule
