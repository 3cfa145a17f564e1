// Gold generator segments against its mutant
module gold_segment
  import rcs_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             start,
  input logic [6:0]       nb_prb0,
  input logic [9:0]       sfn,
  input logic [3:0]       sfi,
  input hyp_t [LANES-1:0] hyp,
  input logic [6:0]       other_nb_prb0,
  input logic [9:0]       other_sfn,
  input logic [3:0]       other_sfi,
  input hyp_t [LANES-1:0] other_hyp
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] ALIGN = 2'd2;
  localparam logic [1:0] RUN = 2'd3;
  localparam int LAST = LANES - 1;

  // The sby script plants the mutant in u_mutant's phase register.
  logic                        done_original;
  logic                        done_mutant;
  logic [LANES-1:0][3:0][35:0] seq_original;
  logic [LANES-1:0][3:0][35:0] seq_mutant;

  // give the original inputs of its own in the loop segment
  // Its run must not depend on them, since the run that it stands for came
  // before the mutant's rerun and saw other inputs.
  logic [6:0]       original_nb_prb0;
  logic [9:0]       original_sfn;
  logic [3:0]       original_sfi;
  hyp_t [LANES-1:0] original_hyp;

`ifdef SEGMENT_LOOP
  assign original_nb_prb0 = other_nb_prb0;
  assign original_sfn = other_sfn;
  assign original_sfi = other_sfi;
  assign original_hyp = other_hyp;
`else
  assign original_nb_prb0 = nb_prb0;
  assign original_sfn = sfn;
  assign original_sfi = sfi;
  assign original_hyp = hyp;
`endif

  rcs_gold u_original (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start      (start),
    .start_copy ({GOLD_START_COPIES{start}}),
    .nb_prb0    (original_nb_prb0),
    .sfn        (original_sfn),
    .sfi        (original_sfi),
    .hyp        (original_hyp),
    .done       (done_original),
    .seq        (seq_original)
  );

  rcs_gold u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start      (start),
    .start_copy ({GOLD_START_COPIES{start}}),
    .nb_prb0    (nb_prb0),
    .sfn        (sfn),
    .sfi        (sfi),
    .hyp        (hyp),
    .done       (done_mutant),
    .seq        (seq_mutant)
  );

  // count the steps of the segment
  // Every register of both generators is free in step 0. The counter saturates, so
  // that the proofs by induction see the same steps as a trace from step 0.
  logic [8:0] step = '0;

  always_ff @(posedge clk) begin
    if (step != '1) begin
      step <= step + 1'b1;
    end
  end

  // gather the phase selects
  logic control_equal;
  logic control_clear_original;
  logic control_clear_mutant;
  logic samples_equal;
  logic lanes_follow;

  always_comb begin
    control_equal = u_original.run_count == u_mutant.run_count;
    control_clear_original = !u_original.run_count;
    control_clear_mutant = !u_mutant.run_count;
    foreach (u_original.run_x1[c]) begin
      control_equal &= u_original.run_x1[c] == u_mutant.run_x1[c];
      control_clear_original &= !u_original.run_x1[c];
      control_clear_mutant &= !u_mutant.run_x1[c];
    end
    for (int c = 0; c < 6; c++) begin
      control_equal &= u_original.run_x2[c] == u_mutant.run_x2[c];
      control_clear_original &= !u_original.run_x2[c];
      control_clear_mutant &= !u_mutant.run_x2[c];
    end
    for (int c = 0; c < 4; c++) begin
      control_equal &= u_original.aligning[c] == u_mutant.aligning[c];
      control_clear_original &= !u_original.aligning[c];
      control_clear_mutant &= !u_mutant.aligning[c];
    end
    samples_equal = u_original.prb == u_mutant.prb;
    for (int c = 0; c < 8; c++) begin
      samples_equal &= u_original.align_copy[c] == u_mutant.align_copy[c];
    end
    lanes_follow = 1'b1;
    for (int c = 0; c < 4; c++) begin
      lanes_follow &= u_original.lane_copy[c] == u_original.lane && u_mutant.lane_copy[c] == u_mutant.lane;
    end
  end

  // phase selects of the original, one step after any state
  logic selects_follow_phase;

  always_comb begin
    selects_follow_phase = u_original.run_count == (u_original.phase == RUN);
    foreach (u_original.run_x1[c]) begin
      selects_follow_phase &= u_original.run_x1[c] == (u_original.phase == RUN);
    end
    for (int c = 0; c < 6; c++) begin
      selects_follow_phase &= u_original.run_x2[c] == (u_original.phase == RUN);
    end
    for (int c = 0; c < 4; c++) begin
      selects_follow_phase &= u_original.aligning[c] == (u_original.phase == ALIGN);
    end
  end

  logic phase_match;

  // The mutant reads ALIGN as RUN, and IDLE as LOAD.
  assign phase_match = u_original.phase == u_mutant.phase ||
                       (u_original.phase == ALIGN && u_mutant.phase == RUN);

  always_comb begin
    assume (rst_n);
  end

`ifdef SEGMENT_RUN
  // run from a start: both generators step together to the last finish
  // Step 0 is the start cycle from any state; no start follows, and the
  // inputs are free, since neither generator samples them while it runs.
  logic complete = 1'b0;
  logic ended = 1'b0;

  always_ff @(posedge clk) begin
    if (step != 0 && u_original.finish && u_original.lane == LANE_W'(LAST)) begin
      complete <= 1'b1;
    end
    ended <= complete;
  end

  always_comb begin
    assume (start == (step == 0));
  end

  always_comb begin
    if (step != 0 && !complete) begin
      assert (phase_match);
      assert (u_original.lane == u_mutant.lane);
      assert (u_original.part == u_mutant.part);
      assert (u_original.ready == u_mutant.ready);
      assert (done_original == done_mutant);
      assert (u_original.leap == u_mutant.leap);
      assert (u_original.finish == u_mutant.finish);
      assert (control_equal);
      assert (samples_equal);
      assert (lanes_follow);
      for (int l = 0; l < LANES; l++) begin
        assert (u_original.key[l] == u_mutant.key[l]);
        if (l < u_original.lane) begin
          assert (seq_original[l] == seq_mutant[l]);
        end
        for (int p = 0; p < 4; p++) begin
          if (l == u_original.lane && p < u_original.part) begin
            assert (seq_original[l][p] == seq_mutant[l][p]);
          end
        end
      end
    end
    if (step != 0 && !complete) begin
      assert (!u_original.ready);
      assert (selects_follow_phase);
      assert (u_original.phase == RUN || u_original.part == 2'd0);
    end
    if (step == 1) begin
      assert (u_original.phase == LOAD && u_mutant.phase == LOAD);
      assert (u_original.part == 2'd0 && u_mutant.part == 2'd0);
      assert (control_clear_original && control_clear_mutant);
    end
    if (step > 1 && !complete) begin
      assert (u_original.count == u_mutant.count);
      assert (u_original.x1 == u_mutant.x1);
      assert (u_original.x2 == u_mutant.x2);
    end
    if (complete && !ended) begin
      assert (seq_original == seq_mutant);
      assert (u_original.ready && u_mutant.ready);
      assert (done_original == done_mutant);
      assert (u_original.phase == IDLE);
      assert (u_mutant.phase == LOAD && u_mutant.lane == LANE_W'(LAST));
      assert (u_original.part == 2'd0 && u_mutant.part == 2'd0);
      assert (control_clear_mutant);
      assert (samples_equal);
      assert (u_original.key[LAST] == u_mutant.key[LAST]);
    end
  end
`endif

`ifdef SEGMENT_LOOP
  // rerun of the last lane in the mutant against a run of that lane
  // Step 0 has the original at its LOAD of the last lane and the mutant idle
  // on the last lane, both with the same samples. Only the samples, the
  // phase selects, the phase, the lane, the part and ready are set; the
  // counts, the stepping registers and seq are free. No start comes. The
  // mutant's inputs hold and give it the same samples again in every idle
  // cycle, and the original's inputs are free.
  logic complete = 1'b0;
  logic ended = 1'b0;

  always_ff @(posedge clk) begin
    if (u_original.finish) begin
      complete <= 1'b1;
    end
    ended <= complete;
  end

  logic [6:0]             nb_prb0_last;
  logic [9:0]             sfn_last;
  logic [3:0]             sfi_last;
  hyp_t [LANES-1:0]       hyp_last;
  logic [6:0]             prb_first;
  logic [3:0]             align_first [8];
  logic [12:0]            key_first;

  always_ff @(posedge clk) begin
    nb_prb0_last <= nb_prb0;
    sfn_last <= sfn;
    sfi_last <= sfi;
    hyp_last <= hyp;
    if (step == 0) begin
      prb_first <= u_mutant.prb;
      align_first <= u_mutant.align_copy;
      key_first <= u_mutant.key[LAST];
    end
  end

  logic resampled_equal;

  always_comb begin
    resampled_equal = u_mutant.prb == prb_first && u_mutant.key[LAST] == key_first;
    for (int c = 0; c < 8; c++) begin
      resampled_equal &= u_mutant.align_copy[c] == align_first[c];
    end
  end

  always_comb begin
    assume (!start);
    if (step == 0) begin
      assume (u_original.phase == LOAD && u_mutant.phase == LOAD);
      assume (u_original.lane == LANE_W'(LAST) && u_mutant.lane == LANE_W'(LAST));
      assume (u_original.part == 2'd0 && u_mutant.part == 2'd0);
      assume (lanes_follow);
      assume (!u_original.ready && u_mutant.ready);
      assume (control_clear_original && control_clear_mutant);
      assume (samples_equal);
      assume (u_original.key[LAST] == u_mutant.key[LAST]);
    end else begin
      assume (nb_prb0 == nb_prb0_last && sfn == sfn_last && sfi == sfi_last && hyp == hyp_last);
      assume (resampled_equal);
    end
  end

  always_comb begin
    if (!complete) begin
      assert (lanes_follow);
      assert (u_original.finish == u_mutant.finish);
      assert (u_mutant.lane == LANE_W'(LAST) && u_mutant.ready);
      assert (u_original.lane == LANE_W'(LAST) && !u_original.ready);
      assert (u_original.leap == u_mutant.leap);
      assert (u_original.part == u_mutant.part);
      assert (u_original.phase == RUN || u_original.part == 2'd0);
      if (u_original.leap) begin
        assert (u_original.x1 == u_mutant.x1 && u_original.x2 == u_mutant.x2);
      end
    end
    if (step != 0 && !complete) begin
      assert (phase_match);
      assert (control_equal);
      assert (u_original.count == u_mutant.count);
      assert (u_original.x1 == u_mutant.x1);
      assert (u_original.x2 == u_mutant.x2);
    end
    if (complete && !ended) begin
      assert (u_mutant.phase == LOAD && u_mutant.lane == LANE_W'(LAST) && u_mutant.ready);
      assert (u_mutant.part == 2'd0);
      assert (control_clear_mutant);
      assert (resampled_equal);
    end
  end
`endif

`ifdef SEGMENT_STEP
  // one step from any state
  // Without a start, ready never falls, an idle original keeps its phase and
  // seq, and a mutant on the last lane keeps its lane and the other lanes' seq.
  logic                        original_idle;
  logic                        original_ready;
  logic [LANES-1:0][3:0][35:0] original_seq;
  logic                        mutant_last;
  logic                        mutant_ready;
  logic [LANES-1:0][3:0][35:0] mutant_seq;
  logic                        no_start;

  always_ff @(posedge clk) begin
    original_idle <= u_original.phase == IDLE;
    original_ready <= u_original.ready;
    original_seq <= seq_original;
    mutant_last <= u_mutant.lane == LANE_W'(LAST);
    mutant_ready <= u_mutant.ready;
    mutant_seq <= seq_mutant;
    no_start <= !start;
  end

  always_comb begin
    if (step == 1 && no_start) begin
      if (original_ready) begin
        assert (u_original.ready);
      end
      if (mutant_ready) begin
        assert (u_mutant.ready);
      end
      if (original_idle) begin
        assert (u_original.phase == IDLE && seq_original == original_seq);
      end
      if (mutant_last) begin
        assert (u_mutant.lane == LANE_W'(LAST));
        for (int l = 0; l < LAST; l++) begin
          assert (seq_mutant[l] == mutant_seq[l]);
        end
      end
    end
  end
`endif

endmodule
