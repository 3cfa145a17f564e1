// Detector register copies
module detector_copies
  import rcs_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   bc_valid,
  input logic                   bc_valid_copy,
  input logic                   bc_pilot,
  input logic [3:0]             bc_symbol,
  input logic [2:0]             bc_prb,
  input logic [3:0]             bc_carrier,
  input logic [LANES-1:0]       lane_run,
  input logic [LANES-1:0]       lane_last,
  input logic [LANES-1:0]       lane_group_a,
  input logic [LANES-1:0]       lane_group_b,
  input logic [LANES-1:0]       lane_cover,
  input logic [LANES-1:0][5:0]  lane_prb_mask,
  input logic [LANES-1:0][23:0] lane_det_thr,
  input logic [6:0]             run_nb_prb0,
  input logic [2:0]             run_first_sym,
  input logic [LANES-1:0][15:0] sum_i,
  input logic [LANES-1:0][15:0] sum_q
);

  logic [LANES-1:0] decision_valid;
  logic [LANES-1:0] decision_pass;
  logic [LANES-1:0] drain_req;
  logic [2:0]       drain_first_sym;
  logic             det_done;

  rcs_detector u_unit (.*);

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
