// CORDIC pipeline watch
module rcs_cordic_watch #(
  parameter int STAGES = 8,
  parameter int PIPE_W = 62,
  parameter int XY_W = 18
) (
  input logic [STAGES-1:0][PIPE_W-1:0] stage_in,
  input logic [XY_W-1:0]               x_sign [STAGES],
  input logic [XY_W-1:0]               y_sign [STAGES],
  input logic                          out_valid,
  input logic [15:0]                   out_angle,
  input logic [13:0]                   out_cos,
  input logic [13:0]                   out_sin,
  input logic [7:0]                    out_tag
);

  (* keep *) logic [STAGES-1:1][PIPE_W-1:0] stages;
  (* keep *) logic [STAGES-1:1][2*XY_W-1:0] signs;
  (* keep *) logic [51:0]                   results;

  // zero each stage while its valid bit is low
  // The operands, sign copies and tags load in every cycle of the open copy
  // and only behind the gate in the other, and nothing reads them while the
  // valid bit, the top bit of a stage, is low. The proof compares these
  // masked values in place of the registers.
  always_comb begin
    for (int s = 1; s < STAGES; s++) begin
      stages[s] = stage_in[s][PIPE_W-1] ? stage_in[s] : '0;
      signs[s] = stage_in[s][PIPE_W-1] ? {x_sign[s], y_sign[s]} : '0;
    end
    results = out_valid ? {out_angle, out_cos, out_sin, out_tag} : '0;
  end

endmodule

bind rcs_cordic rcs_cordic_watch #(
  .STAGES (rcs_pkg::CORDIC_LATENCY),
  .PIPE_W ($bits(pipe_t)),
  .XY_W   (XY_W)
) u_watch (
  .stage_in  (stage_in),
  .x_sign    (x_sign),
  .y_sign    (y_sign),
  .out_valid (out_valid),
  .out_angle (out_angle),
  .out_cos   (out_cos),
  .out_sin   (out_sin),
  .out_tag   (out_tag)
);
