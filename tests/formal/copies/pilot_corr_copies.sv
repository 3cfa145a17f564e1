// Pilot correlator register copies
module pilot_corr_copies
  import rcs_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   bc_valid,
  input logic                   bc_valid_copy,
  input logic                   bc_valid_field,
  input logic                   bc_pilot,
  input logic [3:0]             bc_symbol,
  input logic [2:0]             bc_prb,
  input logic [3:0]             bc_carrier,
  input logic [LANES-1:0]       lane_run,
  input logic [LANES-1:0]       lane_first,
  input logic [LANES-1:0]       lane_group_a,
  input logic [LANES-1:0]       lane_group_b,
  input logic [LANES-1:0][5:0]  lane_prb_mask,
  input logic [LANES-1:0][23:0] lane_gate_thr,
  input logic [2:0]             run_first_sym,
  input logic [LANES-1:0][28:0] product_i,
  input logic [LANES-1:0][28:0] product_q,
  input logic                   cordic_out_valid,
  input logic [15:0]            cordic_out_angle,
  input logic [7:0]             cordic_out_tag
);

  logic                            cordic_valid;
  logic [CORDIC_ROTATE_COPIES-1:0] cordic_rotate;
  logic signed [15:0]              cordic_x;
  logic signed [15:0]              cordic_y;
  logic [15:0]                     cordic_angle;
  logic [7:0]                      cordic_tag;
  logic [LANES-1:0]                rotation_one;
  logic [LANES-1:0]                rot_write;
  logic                            corr_done;

  rcs_pilot_corr u_unit (.*);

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
