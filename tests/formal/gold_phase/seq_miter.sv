// Sequencer against a copy fed other sequences
module seq_miter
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
  input logic [LANES-1:0][3:0][35:0] other_seq,
  input logic                        corr_done,
  input logic                        det_done,
  input logic [LANES-1:0]            decision_valid,
  input logic [LANES-1:0]            decision_pass,
  input logic [LANES-1:0]            drain_done
);

  // collect every output of a copy
  typedef struct packed {
    logic                          eng_start;
    logic                          eng_done;
    logic                          eng_rd_en;
    logic [8:0]                    eng_rd_addr;
    hyp_t [LANES-1:0]              gold_hyp;
    logic [LANES-1:0]              lane_enable;
    logic [LANES-1:0]              lane_run;
    logic [LANES-1:0]              lane_first;
    logic [LANES-1:0]              lane_halve;
    logic [LANES-1:0][3:0]         lane_shift;
    logic [LANES-1:0]              lane_last;
    logic [LANES-1:0][3:0][35:0]   lane_seq;
    logic [LANES-1:0]              lane_group_a;
    logic [LANES-1:0]              lane_group_b;
    logic [LANES-1:0]              lane_cover;
    logic [LANES-1:0][5:0]         lane_prb_mask;
    logic [LANES-1:0][23:0]        lane_gate_thr;
    logic [LANES-1:0][23:0]        lane_det_thr;
    logic [6:0]                    run_nb_prb0;
    logic [2:0]                    run_first_sym;
    logic                          bc_valid;
    logic [4:0]                    bc_valid_copy;
    logic [LANES-1:0]              bc_pilot;
    logic [LANES-1:0]              bc_high;
    logic                          bc_dmrs;
    logic [17:0]                   bc_pair;
    logic [11:0]                   bc_re_i;
    logic [11:0]                   bc_re_q;
    logic [8:0]                    bc_addr;
    logic                          bc_read;
    logic [(LANES+1)/2-1:0]        bc_rot_select;
    logic                          bc_rot_shift;
    logic [3:0]                    bc_symbol;
    logic [1:0]                    bc_part;
    logic [2:0]                    bc_prb;
    logic [3:0]                    bc_carrier;
    logic [LANES-1:0]              ev_refused;
    logic [LANES-1:0]              lane_running;
    logic [LANES-1:0]              lane_draining;
    logic [LANES-1:0]              lane_pending;
  } outputs_t;

  outputs_t out [2];

  for (genvar n = 0; n < 2; n++) begin : g_copy
    rcs_sequencer u_sequencer (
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
      .eng_start      (out[n].eng_start),
      .eng_done       (out[n].eng_done),
      .eng_rd_en      (out[n].eng_rd_en),
      .eng_rd_addr    (out[n].eng_rd_addr),
      .eng_rd_data    (eng_rd_data),
      .gold_done      (gold_done),
      .gold_seq       (n == 0 ? gold_seq : other_seq),
      .gold_hyp       (out[n].gold_hyp),
      .lane_enable    (out[n].lane_enable),
      .lane_run       (out[n].lane_run),
      .lane_first     (out[n].lane_first),
      .lane_halve     (out[n].lane_halve),
      .lane_shift     (out[n].lane_shift),
      .lane_last      (out[n].lane_last),
      .lane_seq       (out[n].lane_seq),
      .lane_group_a   (out[n].lane_group_a),
      .lane_group_b   (out[n].lane_group_b),
      .lane_cover     (out[n].lane_cover),
      .lane_prb_mask  (out[n].lane_prb_mask),
      .lane_gate_thr  (out[n].lane_gate_thr),
      .lane_det_thr   (out[n].lane_det_thr),
      .run_nb_prb0    (out[n].run_nb_prb0),
      .run_first_sym  (out[n].run_first_sym),
      .bc_valid       (out[n].bc_valid),
      .bc_valid_copy  (out[n].bc_valid_copy),
      .bc_pilot       (out[n].bc_pilot),
      .bc_high        (out[n].bc_high),
      .bc_dmrs        (out[n].bc_dmrs),
      .bc_pair        (out[n].bc_pair),
      .bc_re_i        (out[n].bc_re_i),
      .bc_re_q        (out[n].bc_re_q),
      .bc_addr        (out[n].bc_addr),
      .bc_read        (out[n].bc_read),
      .bc_rot_select  (out[n].bc_rot_select),
      .bc_rot_shift   (out[n].bc_rot_shift),
      .bc_symbol      (out[n].bc_symbol),
      .bc_part        (out[n].bc_part),
      .bc_prb         (out[n].bc_prb),
      .bc_carrier     (out[n].bc_carrier),
      .corr_done      (corr_done),
      .det_done       (det_done),
      .decision_valid (decision_valid),
      .decision_pass  (decision_pass),
      .drain_done     (drain_done),
      .ev_refused     (out[n].ev_refused),
      .lane_running   (out[n].lane_running),
      .lane_draining  (out[n].lane_draining),
      .lane_pending   (out[n].lane_pending)
    );
  end

  // start from reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // start the registers without reset equal
  always_comb begin
    if (first) begin
      assume (g_copy[0].u_sequencer.held_re == g_copy[1].u_sequencer.held_re);
    end
  end

  // give both copies the same sequences at engine start
  always_comb begin
    if (out[0].eng_start) begin
      assume (other_seq == gold_seq);
    end
  end

  // hold every register equal in the two copies
  `define SAME(name) assert (g_copy[0].u_sequencer.name == g_copy[1].u_sequencer.name)

  always_comb begin
    if (!first) begin
      `SAME(state);
      `SAME(lane_index);
      `SAME(pilot_active);
      `SAME(pilot_select);
      `SAME(pilot_counting);
      `SAME(data_active);
      `SAME(eng_start);
      `SAME(eng_done);
      `SAME(run_load);
      `SAME(engine_idle);
      `SAME(lost_q);
      `SAME(run_nb_prb0);
      `SAME(run_first_sym);
      `SAME(chunk_symbol);
      `SAME(chunk_prb);
      `SAME(chunk_step);
      `SAME(pilot_symbol);
      `SAME(data_phase);
      `SAME(eng_rd_en);
      `SAME(eng_rd_addr);
      `SAME(read_issued);
      `SAME(read_wait);
      `SAME(read_back);
      `SAME(held);
      `SAME(held_re);
      `SAME(bc_valid);
      `SAME(bc_dmrs);
      `SAME(bc_pair);
      `SAME(bc_re_i);
      `SAME(bc_re_q);
      `SAME(bc_addr);
      `SAME(bc_read);
      `SAME(bc_rot_shift);
      `SAME(bc_symbol);
      `SAME(bc_part);
      `SAME(bc_prb);
      `SAME(bc_carrier);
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
        `SAME(pilot_copy[c]);
        `SAME(high_copy[c]);
        `SAME(select_copy[c]);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      if (first) begin
        assume (g_copy[0].u_sequencer.g_lane[l].prepare_bits == g_copy[1].u_sequencer.g_lane[l].prepare_bits);
      end
    end

    always_comb begin
      if (!first) begin
        `SAME(g_lane[l].finished);
        `SAME(g_lane[l].draining);
        `SAME(g_lane[l].prepare_bits);
        `SAME(g_lane[l].start_bits);
        `SAME(ev_refused[l]);
        `SAME(lane_enable[l]);
        for (int c = 0; c < 9; c++) begin
          `SAME(g_lane[l].prepare_load[c]);
        end
        foreach (g_copy[0].u_sequencer.g_lane[l].start_load[c]) begin
          `SAME(g_lane[l].start_load[c]);
          assert (g_copy[0].u_sequencer.g_lane[l].start_load[c] == g_copy[0].u_sequencer.eng_start);
        end
      end
    end
  end

  // show the same outputs
  always_comb begin
    if (!first) begin
      assert (out[0] == out[1]);
    end
  end

endmodule
