// Sequencer against release 1.0.1
module sequencer_miter
  import rcs_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input cfg_t                        cfg,
  input logic                        buf_ready,
  input logic                        buf_sf_valid,
  input logic [9:0]                  buf_sfn,
  input logic [3:0]                  buf_sfi,
  input logic [2:0]                  buf_first_sym,
  input logic                        buf_lost,
  input logic                        buf_taken,
  input logic [63:0]                 eng_rd_data,
  input logic                        gold_done,
  input logic [LANES-1:0][3:0][35:0] gold_seq,
  input logic                        corr_done,
  input logic                        det_done,
  input logic [LANES-1:0]            decision_valid,
  input logic [LANES-1:0]            decision_pass,
  input logic [LANES-1:0]            drain_done
);

  // leave the outputs to the comparisons
  // They are read by hierarchical reference, so that an output widened for
  // register copies is compared copy by copy with the one bit of release
  // 1.0.1.
  rcs_sequencer u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .buf_ready      (buf_ready),
    .buf_sf_valid   (buf_sf_valid),
    .buf_sfn        (buf_sfn),
    .buf_sfi        (buf_sfi),
    .buf_first_sym  (buf_first_sym),
    .buf_lost       (buf_lost),
    .buf_taken      (buf_taken),
    .eng_start      (),
    .eng_done       (),
    .eng_rd_en      (),
    .eng_rd_addr    (),
    .eng_rd_data    (eng_rd_data),
    .gold_done      (gold_done),
    .gold_seq       (gold_seq),
    .gold_hyp       (),
    .lane_enable    (),
    .lane_run       (),
    .lane_first     (),
    .lane_halve     (),
    .lane_shift     (),
    .lane_last      (),
    .lane_seq       (),
    .lane_group_a   (),
    .lane_group_b   (),
    .lane_cover     (),
    .lane_prb_mask  (),
    .lane_gate_thr  (),
    .lane_det_thr   (),
    .run_nb_prb0    (),
    .run_first_sym  (),
    .bc_valid       (),
    .bc_valid_copy  (),
    .bc_pilot       (),
    .bc_high        (),
    .bc_dmrs        (),
    .bc_pair        (),
    .bc_re_i        (),
    .bc_re_q        (),
    .bc_addr        (),
    .bc_read        (),
    .bc_rot_select  (),
    .bc_rot_shift   (),
    .bc_symbol      (),
    .bc_part        (),
    .bc_prb         (),
    .bc_carrier     (),
    .corr_done      (corr_done),
    .det_done       (det_done),
    .decision_valid (decision_valid),
    .decision_pass  (decision_pass),
    .drain_done     (drain_done),
    .ev_refused     (),
    .lane_running   (),
    .lane_draining  (),
    .lane_pending   ()
  );

  previous_sequencer u_previous (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .buf_ready      (buf_ready),
    .buf_sf_valid   (buf_sf_valid),
    .buf_sfn        (buf_sfn),
    .buf_sfi        (buf_sfi),
    .buf_first_sym  (buf_first_sym),
    .buf_lost       (buf_lost),
    .buf_taken      (buf_taken),
    .eng_start      (),
    .eng_done       (),
    .eng_rd_en      (),
    .eng_rd_addr    (),
    .eng_rd_data    (eng_rd_data),
    .gold_done      (gold_done),
    .gold_seq       (gold_seq),
    .gold_hyp       (),
    .lane_enable    (),
    .lane_run       (),
    .lane_first     (),
    .lane_halve     (),
    .lane_shift     (),
    .lane_last      (),
    .lane_seq       (),
    .lane_group_a   (),
    .lane_group_b   (),
    .lane_cover     (),
    .lane_prb_mask  (),
    .lane_gate_thr  (),
    .lane_det_thr   (),
    .run_nb_prb0    (),
    .run_first_sym  (),
    .bc_valid       (),
    .bc_pilot       (),
    .bc_high        (),
    .bc_dmrs        (),
    .bc_pair        (),
    .bc_re_i        (),
    .bc_re_q        (),
    .bc_addr        (),
    .bc_read        (),
    .bc_rot_select  (),
    .bc_rot_shift   (),
    .bc_symbol      (),
    .bc_part        (),
    .bc_prb         (),
    .bc_carrier     (),
    .corr_done      (corr_done),
    .det_done       (det_done),
    .decision_valid (decision_valid),
    .decision_pass  (decision_pass),
    .drain_done     (drain_done),
    .ev_refused     (),
    .lane_running   (),
    .lane_draining  (),
    .lane_pending   ()
  );

  // start from reset
  // Only the reset is assumed. Registers without a reset start free in both
  // versions, and every other input is free in every cycle.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // compare the valid and control outputs in every cycle
  `define SAME(name) assert (u_current.name == u_previous.name)
  `define EACH(name) assert (u_current.name == (u_previous.name ? '1 : '0))

  always_comb begin
    `EACH(eng_start);
    `EACH(eng_done);
    `EACH(eng_rd_en);
    `SAME(lane_enable);
    `SAME(lane_run);
    `SAME(lane_first);
    `SAME(lane_halve);
    `SAME(lane_last);
    `EACH(bc_valid);
    assert (u_current.bc_valid_copy == (u_previous.bc_valid ? '1 : '0));
    `EACH(bc_read);
    `EACH(bc_rot_shift);
    `SAME(ev_refused);
    `SAME(lane_running);
    `SAME(lane_draining);
    `SAME(lane_pending);
  end

  // compare the data outputs where their consumers take them
  // The Gold generator takes gold_hyp at its own start, and the correlator
  // and detector take the run's fields at points of the run that the
  // sequencer does not see, so these are compared in every cycle.
  always_comb begin
    `SAME(gold_hyp);
    `SAME(run_nb_prb0);
    `SAME(run_first_sym);
    if (u_previous.eng_rd_en) begin
      `SAME(eng_rd_addr);
    end
    if (u_previous.bc_valid) begin
      // Each lane has its own pilot and high copy, where release 1.0.1
      // had one per two lanes.
      for (int l = 0; l < LANES; l++) begin
        assert (u_current.bc_pilot[l] == u_previous.bc_pilot[l / 2]);
        assert (u_current.bc_high[l] == u_previous.bc_high[l / 2]);
      end
      `EACH(bc_dmrs);
      `SAME(bc_pair);
      `SAME(bc_re_i);
      `SAME(bc_re_q);
      `SAME(bc_rot_select);
      `SAME(bc_symbol);
      `SAME(bc_prb);
      `SAME(bc_carrier);
    end
    if (u_previous.bc_valid || u_previous.bc_read) begin
      `SAME(bc_addr);
    end
    // compare the part with DMRS REs only
    // A lane strips only DMRS REs with it, and the release numbers the
    // parts of DMRS symbols alone.
    if (u_previous.bc_valid && u_previous.bc_dmrs) begin
      `SAME(bc_part);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_output
    always_comb begin
      if (u_previous.lane_run[l]) begin
        `SAME(lane_shift[l]);
        `SAME(lane_seq[l]);
        `SAME(lane_group_a[l]);
        `SAME(lane_group_b[l]);
        `SAME(lane_cover[l]);
        `SAME(lane_prb_mask[l]);
        `SAME(lane_gate_thr[l]);
        `SAME(lane_det_thr[l]);
      end
    end
  end

  // hold the shared engine registers equal in every cycle
  // The registers behind the outputs are held by the output comparisons
  // above, so that a register copied for its fanout needs no line here.
  always_comb begin
    `SAME(state);
    `SAME(lane_index);
    `SAME(pilot_active);
    `SAME(pilot_select);
    `SAME(pilot_counting);
    `SAME(data_active);
    `SAME(run_load);
    `SAME(lost_q);
    `SAME(chunk_symbol);
    `SAME(chunk_prb);
    `SAME(chunk_step);
    `SAME(pilot_symbol);
    `SAME(data_phase);
    `SAME(read_issued);
    `SAME(read_wait);
    `SAME(read_back);
    `SAME(held);
    for (int c = 0; c < 6; c++) begin
      `SAME(pick[c]);
    end
    for (int c = 0; c < 3; c++) begin
      `SAME(pick_low[c]);
      `SAME(pick_high[c]);
      `SAME(pick_held[c]);
    end
    for (int c = 0; c < 4; c++) begin
      `SAME(back_valid[c]);
    end
    for (int c = 0; c < 2; c++) begin
      `SAME(command_select[c]);
    end
  end

  // hold the high RE equal while a select sends it
  // Release 1.0.1 resets it and the current RTL does not, so the two differ
  // until the first word with two REs.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (u_previous.pick_held[c]) begin
        `SAME(held_re);
      end
    end
  end

  // name the engine states
  // The sequencer's enum cannot be read by hierarchical reference.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;

  // hold each lane's registers equal
  // The current RTL leaves the thresholds and start tests without reset, so
  // the two versions' values are equal only once the lane's first PREPARE
  // has loaded them. Until then the engine is idle or still preparing the
  // lanes before it.

  logic [LANES-1:0] prepared;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic load;

    always_comb begin
      load = 1'b1;
      for (int c = 0; c < 9; c++) begin
        load = load & u_previous.g_lane[l].prepare_load[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prepared[l] <= 1'b0;
      end else if (load) begin
        prepared[l] <= 1'b1;
      end
    end

    always_comb begin
      `SAME(g_lane[l].finished);
      `SAME(g_lane[l].draining);
      `SAME(g_lane[l].start_bits);
      for (int c = 0; c < 9; c++) begin
        `SAME(g_lane[l].prepare_load[c]);
      end
      foreach (u_previous.g_lane[l].start_load[c]) begin
        `SAME(g_lane[l].start_load[c]);
      end
      if (prepared[l]) begin
        `SAME(g_lane[l].prepare_bits);
      end else begin
        assert (u_previous.state == IDLE ||
                (u_previous.state == PREPARE && u_previous.lane_index <= LANE_W'(l)));
      end
    end
  end

endmodule
