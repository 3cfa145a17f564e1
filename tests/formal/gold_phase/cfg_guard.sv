// Configuration copy against the take
module cfg_guard
  import rcs_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_cross_rst_n,
  input  logic        core_down,
  input  logic        fab_down,
  input  logic [5:0]  index,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic        commit,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        cfg_take
);

  cfg_t        cfg;
  logic        cfg_taken;
  logic        block_hit;
  logic [31:0] rdata;
  logic        busy;

  rcs_cdc_cfg u_cdc_cfg (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fab_cross_rst_n (fab_cross_rst_n),
    .core_down       (core_down),
    .fab_down        (fab_down),
    .index           (index),
    .write           (write),
    .wdata           (wdata),
    .commit          (commit),
    .block_hit       (block_hit),
    .rdata           (rdata),
    .busy            (busy),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .cfg_take        (cfg_take),
    .cfg_taken       (cfg_taken)
  );

  // hold the shift enable low, as in the functional mode
  // The fault task leaves it free (SCAN_FREE).
`ifndef SCAN_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // sample the copy and the take at both core_clk edges
  // Each mark rises with the core reset and falls at the next edge of its
  // kind, so it covers a reset anywhere since that edge.
  cfg_t cfg_before_rise;
  cfg_t cfg_before_fall;
  logic take_before_rise;
  logic reset_since_rise;
  logic reset_since_fall;
  logic rose = 1'b0;
  logic fell = 1'b0;

  always_ff @(posedge core_clk) begin
    cfg_before_rise <= cfg;
    take_before_rise <= u_cdc_cfg.take_block;
    rose <= 1'b1;
  end

  always_ff @(negedge core_clk) begin
    cfg_before_fall <= cfg;
    fell <= 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_since_rise <= 1'b1;
    end else begin
      reset_since_rise <= 1'b0;
    end
  end

  always_ff @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_since_fall <= 1'b1;
    end else begin
      reset_since_fall <= 1'b0;
    end
  end

  // change the copy only at a rising edge after a take
  always_comb begin
    if (core_rst_n && rose && core_clk) begin
      assert (cfg == cfg_before_rise || take_before_rise || reset_since_rise);
    end
    if (core_rst_n && fell && !core_clk) begin
      assert (cfg == cfg_before_fall || reset_since_fall);
    end
  end

endmodule
