// Ingress register copies
module ingress_copies
  import rcs_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        s_axis_tvalid,
  input logic [31:0] s_axis_tdata,
  input logic [1:0]  s_axis_tuser,
  input cfg_t        cfg,
  input logic        cfg_taken,
  input logic        eng_start,
  input logic        eng_done,
  input logic        eng_rd_en,
  input logic [8:0]  eng_rd_addr
);

  logic                         s_axis_tready;
  logic                         cfg_take;
  logic                         sf_begin;
  logic [GOLD_START_COPIES-1:0] sf_begin_copy;
  logic                         sf_valid;
  logic [9:0]                   sf_sfn;
  logic [3:0]                   sf_sfi;
  logic                         ev_lost;
  logic                         ev_dropped;
  logic                         buf_ready;
  logic                         buf_sf_valid;
  logic [9:0]                   buf_sfn;
  logic [3:0]                   buf_sfi;
  logic [2:0]                   buf_first_sym;
  logic                         buf_lost;
  logic                         buf_taken;
  logic [63:0]                  eng_rd_data;

  rcs_ingress u_unit (.*);

  // hold the reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // compare each copy with its original
  // scripts/prove_copies.sh writes pairs.svh from copies.txt.
  `include "pairs.svh"

endmodule
