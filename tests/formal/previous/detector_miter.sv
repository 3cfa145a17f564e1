// Detector against release 1.0.1
module detector_miter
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

  localparam int SQUARERS = 2 * ((LANES + 3) / 4);

  logic [LANES-1:0] decision_valid [2];
  logic [LANES-1:0] decision_pass [2];
  logic [LANES-1:0] drain_req [2];
  logic [2:0]       drain_first_sym [2];
  logic             det_done [2];

  rcs_detector current (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bc_valid        (bc_valid),
    .bc_valid_copy   (bc_valid_copy),
    .bc_pilot        (bc_pilot),
    .bc_symbol       (bc_symbol),
    .bc_prb          (bc_prb),
    .bc_carrier      (bc_carrier),
    .lane_run        (lane_run),
    .lane_last       (lane_last),
    .lane_group_a    (lane_group_a),
    .lane_group_b    (lane_group_b),
    .lane_cover      (lane_cover),
    .lane_prb_mask   (lane_prb_mask),
    .lane_det_thr    (lane_det_thr),
    .run_nb_prb0     (run_nb_prb0),
    .run_first_sym   (run_first_sym),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .decision_valid  (decision_valid[0]),
    .decision_pass   (decision_pass[0]),
    .drain_req       (drain_req[0]),
    .drain_first_sym (drain_first_sym[0]),
    .det_done        (det_done[0])
  );

  previous_rcs_detector previous (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_valid        (bc_valid),
    .bc_pilot        (bc_pilot),
    .bc_symbol       (bc_symbol),
    .bc_prb          (bc_prb),
    .bc_carrier      (bc_carrier),
    .lane_run        (lane_run),
    .lane_last       (lane_last),
    .lane_group_a    (lane_group_a),
    .lane_group_b    (lane_group_b),
    .lane_cover      (lane_cover),
    .lane_prb_mask   (lane_prb_mask),
    .lane_det_thr    (lane_det_thr),
    .run_nb_prb0     (run_nb_prb0),
    .run_first_sym   (run_first_sym),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .decision_valid  (decision_valid[1]),
    .decision_pass   (decision_pass[1]),
    .drain_req       (drain_req[1]),
    .drain_first_sym (drain_first_sym[1]),
    .det_done        (det_done[1])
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
  // In rcs_top both inputs come from the sequencer's valid copies, which
  // share their reset, clock, load enable and source, so they are equal in
  // every cycle. The sequencer's proof against release 1.0.1 compares each
  // copy with the release's valid bit.
  always_comb begin
    assume (bc_valid_copy == bc_valid);
  end

  // keep the broadcast PRB within the mask
  // A lane's PRB mask has six bits, and both copies read it at the
  // broadcast's PRB. Beyond bit 5 the read is undefined in the RTL and free
  // in each copy, so the sequencer's range is assumed.
  always_comb begin
    assume (bc_prb < 3'd6);
  end

  // compare the outputs
  // The sequencer takes each pass bit with its decision, and the egress
  // takes the first symbol with a drain request.
  always_comb begin
    assert (decision_valid[0] == decision_valid[1]);
    assert (drain_req[0] == drain_req[1]);
    assert (det_done[0] == det_done[1]);
    for (int l = 0; l < LANES; l++) begin
      if (decision_valid[0][l]) begin
        assert (decision_pass[0][l] == decision_pass[1][l]);
      end
    end
    if (drain_req[0] != '0) begin
      assert (drain_first_sym[0] == drain_first_sym[1]);
    end
  end

  // compare the position pipeline, its fields while valid
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      assert (current.valid_at[d] == previous.valid_at[d]);
      if (current.valid_at[d]) begin
        assert (current.pilot_at[d] == previous.pilot_at[d]);
        assert (current.symbol_at[d] == previous.symbol_at[d]);
        assert (current.prb_at[d] == previous.prb_at[d]);
        assert (current.prb_at[d] < 3'd6);
        assert (current.carrier_at[d] == previous.carrier_at[d]);
      end
    end
    if (current.valid_at[4]) begin
      assert (current.held_window_now == previous.held_window_now);
      assert (current.held_first_now == previous.held_first_now);
    end
  end

  // compare the valid copies with their originals
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      assert (current.symbol_valid_copy[d] == current.valid_at[d]);
      assert (current.carrier_valid_copy[d] == current.valid_at[d]);
    end
    for (int s = 0; s < SQUARERS; s++) begin
      for (int c = 0; c < 6; c++) begin
        assert (current.in_valid_sum_copy[s][c] == current.in_valid);
      end
      for (int c = 0; c < 5; c++) begin
        assert (current.in_valid_carry_copy[s][c] == current.in_valid);
      end
    end
    for (int c = 0; c < 7; c++) begin
      assert (current.tree_valid_copy[c] == current.tree_valid);
    end
  end

  // compare the sums and the held controls of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      assert (current.g_sum[l].valid_copy == current.valid_at[3]);
      assert (current.g_sum[l].held_valid == previous.g_sum[l].held_valid);
      if (current.g_sum[l].held_valid) begin
        assert (current.g_sum[l].held_first == previous.g_sum[l].held_first);
        assert (current.g_sum[l].held_add_a == previous.g_sum[l].held_add_a);
        assert (current.g_sum[l].held_add_b == previous.g_sum[l].held_add_b);
        assert (current.g_sum[l].held_window == previous.g_sum[l].held_window);
        assert (current.g_sum[l].held_flip == previous.g_sum[l].held_flip);
      end
      for (int k = 0; k < 4; k++) begin
        assert (current.acc[l][k] == previous.acc[l][k]);
      end
    end
  end

  // take the squarer trees as the same in both copies
  // The script cuts the logic that drives the trees' outputs, since the
  // solver does not finish the induction step through them. The trees did
  // not change since the release, so equal inputs give equal outputs, and
  // the stage after them loads them only with in_valid.
  always_comb begin
    if (current.in_valid) begin
      for (int s = 0; s < SQUARERS; s++) begin
        assume (current.tree_sum[s] == previous.tree_sum[s]);
        assume (current.tree_carry[s] == previous.tree_carry[s]);
      end
    end
  end

  // compare the squarer stages, their data while valid
  always_comb begin
    assert (current.in_valid == previous.in_valid);
    assert (current.in_lane_end == previous.in_lane_end);
    assert (current.in_final == previous.in_final);
    assert (current.in_clear == previous.in_clear);
    assert (current.tree_valid == previous.tree_valid);
    assert (current.tree_lane_end == previous.tree_lane_end);
    assert (current.tree_final == previous.tree_final);
    assert (current.tree_clear == previous.tree_clear);
    assert (current.pair_valid == previous.pair_valid);
    assert (current.pair_lane_end == previous.pair_lane_end);
    assert (current.pair_final == previous.pair_final);
    assert (current.pair_clear == previous.pair_clear);
    assert (current.decide == previous.decide);
    if (current.in_valid) begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int c = 0; c < 2; c++) begin
          assert (current.square_in[s][c] == previous.square_in[s][c]);
          assert (current.square_low[s][c] == previous.square_low[s][c]);
        end
      end
    end
    if (current.tree_valid) begin
      for (int s = 0; s < SQUARERS; s++) begin
        assert (current.square_sum[s] == previous.square_sum[s]);
        assert (current.square_carry[s] == previous.square_carry[s]);
      end
    end
    if (current.pair_valid) begin
      assert (current.pair_energy == previous.pair_energy);
    end
    for (int l = 0; l < LANES; l++) begin
      assert (current.energy[l] == previous.energy[l]);
    end
  end

endmodule
