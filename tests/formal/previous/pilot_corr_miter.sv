// Pilot correlator against release 1.0.1
module pilot_corr_miter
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

  localparam logic [2:0] SWEEP = 3'd1;
  localparam logic [2:0] SETUP = 3'd3;
  localparam logic [2:0] ROTATE = 3'd4;

  logic                            cordic_valid [2];
  logic [CORDIC_ROTATE_COPIES-1:0] cordic_rotate [2];
  logic signed [15:0]              cordic_x [2];
  logic signed [15:0]              cordic_y [2];
  logic [15:0]                     cordic_angle [2];
  logic [7:0]                      cordic_tag [2];
  logic [LANES-1:0]                rotation_one [2];
  logic [LANES-1:0]                rot_write [2];
  logic                            corr_done [2];

  rcs_pilot_corr current (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bc_valid         (bc_valid),
    .bc_valid_copy    (bc_valid_copy),
    .bc_valid_field   (bc_valid_field),
    .bc_pilot         (bc_pilot),
    .bc_symbol        (bc_symbol),
    .bc_prb           (bc_prb),
    .bc_carrier       (bc_carrier),
    .lane_run         (lane_run),
    .lane_first       (lane_first),
    .lane_group_a     (lane_group_a),
    .lane_group_b     (lane_group_b),
    .lane_prb_mask    (lane_prb_mask),
    .lane_gate_thr    (lane_gate_thr),
    .run_first_sym    (run_first_sym),
    .product_i        (product_i),
    .product_q        (product_q),
    .cordic_valid     (cordic_valid[0]),
    .cordic_rotate    (cordic_rotate[0]),
    .cordic_x         (cordic_x[0]),
    .cordic_y         (cordic_y[0]),
    .cordic_angle     (cordic_angle[0]),
    .cordic_tag       (cordic_tag[0]),
    .cordic_out_valid (cordic_out_valid),
    .cordic_out_angle (cordic_out_angle),
    .cordic_out_tag   (cordic_out_tag),
    .rotation_one     (rotation_one[0]),
    .rot_write        (rot_write[0]),
    .corr_done        (corr_done[0])
  );

  previous_rcs_pilot_corr previous (
    .clk              (clk),
    .rst_n            (rst_n),
    .bc_valid         (bc_valid),
    .bc_pilot         (bc_pilot),
    .bc_symbol        (bc_symbol),
    .bc_prb           (bc_prb),
    .bc_carrier       (bc_carrier),
    .lane_run         (lane_run),
    .lane_first       (lane_first),
    .lane_group_a     (lane_group_a),
    .lane_group_b     (lane_group_b),
    .lane_prb_mask    (lane_prb_mask),
    .lane_gate_thr    (lane_gate_thr),
    .run_first_sym    (run_first_sym),
    .product_i        (product_i),
    .product_q        (product_q),
    .cordic_valid     (cordic_valid[1]),
    .cordic_rotate    (cordic_rotate[1]),
    .cordic_x         (cordic_x[1]),
    .cordic_y         (cordic_y[1]),
    .cordic_angle     (cordic_angle[1]),
    .cordic_tag       (cordic_tag[1]),
    .cordic_out_valid (cordic_out_valid),
    .cordic_out_angle (cordic_out_angle),
    .cordic_out_tag   (cordic_out_tag),
    .rotation_one     (rotation_one[1]),
    .rot_write        (rot_write[1]),
    .corr_done        (corr_done[1])
  );

  // hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // tie the second valid copy to the valid bit
  // In rcs_top the valid inputs come from the sequencer's valid copies, which
  // share their reset, clock, load enable and source, so they are equal in
  // every cycle. The sequencer's proof against release 1.0.1 compares each
  // copy with the release's valid bit.
  always_comb begin
    assume (bc_valid_copy == bc_valid);
    assume (bc_valid_field == bc_valid);
  end

  // keep the broadcast PRB within the mask
  // A lane's PRB mask has six bits, and both copies read it at the
  // broadcast's PRB. Beyond bit 5 the read is undefined in the RTL and free
  // in each copy, so the sequencer's range is assumed.
  always_comb begin
    assume (bc_prb < 3'd6);
  end

  // compare the outputs
  // The CORDIC takes the tag with the valid bit, the vector in vectoring and
  // the angle in rotation.
  logic vectoring;
  logic rotation;

  assign vectoring = cordic_valid[0] && !cordic_rotate[0][CORDIC_ROTATE_COPIES-1];
  assign rotation = cordic_valid[0] && cordic_rotate[0][CORDIC_ROTATE_COPIES-1];

  always_comb begin
    assert (cordic_valid[0] == cordic_valid[1]);
    assert (cordic_rotate[0] == cordic_rotate[1]);
    assert (rotation_one[0] == rotation_one[1]);
    assert (rot_write[0] == rot_write[1]);
    assert (corr_done[0] == corr_done[1]);
    if (cordic_valid[0]) begin
      assert (cordic_tag[0] == cordic_tag[1]);
    end
    if (vectoring) begin
      assert (cordic_x[0] == cordic_x[1]);
      assert (cordic_y[0] == cordic_y[1]);
    end
    if (rotation) begin
      assert (cordic_angle[0] == cordic_angle[1]);
    end
  end

  // compare the position pipeline, its fields while valid
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      assert (current.valid_at[d] == previous.valid_at[d]);
      if (current.valid_at[d]) begin
        assert (current.pilot_at[d] == previous.pilot_at[d]);
        assert (current.symbol_at[d] == previous.symbol_at[d]);
        assert (current.prb_at[d] == previous.prb_at[d]);
        assert (current.prb_at[d] < 3'd6);
        assert (current.carrier_at[d] == previous.carrier_at[d]);
      end
    end
  end

  // compare the valid copies with their originals
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      assert (current.symbol_valid_copy[d] == current.valid_at[d]);
      assert (current.carrier_valid_copy[d] == current.valid_at[d]);
    end
  end

  // compare the sums and the held controls of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      assert (current.g_sum[l].valid_copy == current.valid_at[2]);
      assert (current.g_sum[l].held_valid == previous.g_sum[l].held_valid);
      if (current.g_sum[l].held_valid) begin
        assert (current.g_sum[l].held_counts == previous.g_sum[l].held_counts);
        assert (current.g_sum[l].held_slot == previous.g_sum[l].held_slot);
        assert (current.g_sum[l].held_restart == previous.g_sum[l].held_restart);
      end
      assert (current.sum_i[l] == previous.sum_i[l]);
      assert (current.sum_q[l] == previous.sum_q[l]);
      assert (current.slot0_i[l] == previous.slot0_i[l]);
      assert (current.slot0_q[l] == previous.slot0_q[l]);
      assert (current.low[l] == previous.low[l]);
      for (int w = 0; w < 3; w++) begin
        assert (current.angle[l][w] == previous.angle[l][w]);
      end
    end
  end

  // compare the sequence and its copies
  always_comb begin
    assert (current.phase == previous.phase);
    assert (current.which == previous.which);
    assert (current.which_copy == current.which);
    assert (current.which_step_copy == current.which);
    assert (current.step == previous.step);
    assert (current.lane_index == previous.lane_index);
    assert (current.lane_index < LANES);
    assert (current.rotating == previous.rotating);
    assert (current.rotating_tag == current.rotating);
    assert (current.rotating_phase_copy == current.rotating);
    for (int c = 0; c < 3; c++) begin
      assert (current.rotating_angle_copy[c] == current.rotating);
    end
    assert (previous.rotating_tag == previous.rotating);
    for (int c = 0; c < 4; c++) begin
      assert (current.lane_copy[c] == current.lane_index);
      assert (previous.lane_copy[c] == previous.lane_index);
    end
    for (int c = 0; c < CORDIC_ROTATE_COPIES; c++) begin
      assert (current.rotate_copy[c] == previous.rotate_copy[c]);
    end
    assert (current.rotating == (current.phase == ROTATE));
    for (int c = 0; c < 8; c++) begin
      assert (current.phi_load[c] == previous.phi_load[c * 6 / 8]);
      assert (current.phi_load[c] == (current.phase == SETUP && current.step == 4'd3));
    end
  end

  // compare the sweep stages while valid
  // The release's sum of both slots added a copy of the vector taken in
  // every cycle, and the current unit adds the normalize stage's vector.
  always_comb begin
    assert (current.vector_valid == previous.vector_valid);
    assert (current.norm_valid == previous.norm_valid);
    assert (current.vector_valid_field_copy == current.vector_valid);
    for (int c = 0; c < 6; c++) begin
      assert (current.vector_valid_copy[0][c] == current.vector_valid);
      assert (current.vector_valid_copy[1][c] == current.vector_valid);
    end
    for (int c = 0; c < 14; c++) begin
      assert (current.vector_valid_shift_copy[c] == current.vector_valid);
    end
    for (int c = 0; c < 3; c++) begin
      assert (current.norm_valid_copy[0][c] == current.norm_valid);
      assert (current.norm_valid_copy[1][c] == current.norm_valid);
    end
    if (current.phase == SWEEP && current.which != 2'd0) begin
      assert (current.vector_valid);
    end
    if (current.vector_valid) begin
      assert (current.vector_enable == previous.vector_enable);
      assert (current.vector_lane == previous.vector_lane);
      assert (current.vector_which == previous.vector_which);
      assert (current.vector_i == previous.vector_i);
      assert (current.vector_q == previous.vector_q);
      assert (current.vector_gate == previous.vector_gate);
      for (int c = 0; c < 6; c++) begin
        assert (current.sign_i[c] == previous.sign_i[c]);
        assert (current.sign_q[c] == previous.sign_q[c]);
      end
    end
    if (current.phase == SWEEP && current.which == 2'd2) begin
      assert (current.norm_i == previous.hold_i);
      assert (current.norm_q == previous.hold_q);
    end
    if (current.norm_valid) begin
      assert (current.norm_enable == previous.norm_enable);
      assert (current.norm_lane == previous.norm_lane);
      assert (current.norm_which == previous.norm_which);
      assert (current.norm_low == previous.norm_low);
      assert (current.norm_i == previous.norm_i);
      assert (current.norm_q == previous.norm_q);
      for (int c = 0; c < 14; c++) begin
        assert (current.norm_exponent[c] == previous.norm_exponent[c * 10 / 14]);
      end
    end
  end

  // compare the setup registers from the cycle after their load
  always_comb begin
    if (current.phase == SETUP && current.step >= 4'd1) begin
      assert (current.setup_th0 == previous.setup_th0);
      assert (current.biased == previous.biased);
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < 3; c++) begin
          assert (current.first_copy[j][c] == previous.first_copy[2*j][j]);
          assert (current.first_copy[j][c] == previous.first_copy[2*j + 1][j]);
        end
      end
    end
    if (current.phase == SETUP && current.step >= 4'd2) begin
      assert (current.scaled_q == previous.scaled_q);
    end
    if (current.phase == SETUP && current.step >= 4'd3) begin
      assert (current.per_symbol == previous.per_symbol);
    end
    if (current.phase == ROTATE) begin
      assert (current.phi == previous.phi);
      assert (current.phi_step == previous.phi_step);
    end
  end

endmodule
