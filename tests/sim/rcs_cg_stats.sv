// Clock gate statistics
// Simulation only, bound into every rcs_clock_gate: the share of clock edges that the gate passes,
// printed at the end of a run as "cg_stats <instance> <edges passed> <edges>". Edges count from
// +cg_from_ns (default 0) to +cg_to_ns (default: the end of the run).
module rcs_cg_stats (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint unsigned edges_on = 0;
  longint unsigned edges_all = 0;
  real from_ns = 0.0;
  real to_ns = 1.0e18;

  initial begin
    void'($value$plusargs("cg_from_ns=%f", from_ns));
    void'($value$plusargs("cg_to_ns=%f", to_ns));
  end

  // count the edges in the window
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

endmodule

bind rcs_clock_gate rcs_cg_stats u_stats (.clk (clk), .enable (enable), .scan_en (scan_en));
