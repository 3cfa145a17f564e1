// Gold generator against its mutant
module gold_miter
  import rcs_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [6:0]       nb_prb0,
  input logic [9:0]       sfn,
  input logic [3:0]       sfi,
  input hyp_t [LANES-1:0] hyp
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] ALIGN = 2'd2;
  localparam logic [1:0] RUN = 2'd3;
  localparam int LAST = LANES - 1;
  localparam int STEPS = 74;

  // The sby script plants the mutant in u_mutant's phase register.
  logic                   done_original;
  logic                   done_mutant;
  logic [LANES-1:0][35:0] seq_original;
  logic [LANES-1:0][35:0] seq_mutant;
  logic                   held;

  rcs_gold u_original (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .nb_prb0 (nb_prb0),
    .sfn     (sfn),
    .sfi     (sfi),
    .hyp     (hyp),
    .done    (done_original),
    .seq     (seq_original)
  );

  rcs_gold u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .nb_prb0 (nb_prb0),
    .sfn     (sfn),
    .sfi     (sfi),
    .hyp     (hyp),
    .done    (done_mutant),
    .seq     (seq_mutant)
  );

  gold_watch u_watch (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .nb_prb0 (nb_prb0),
    .sfn     (sfn),
    .sfi     (sfi),
    .hyp     (hyp),
    .held    (held)
  );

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

  // split the lemmas into groups
  // A group task asserts its own group and assumes every lemma of the cycle
  // before (ok_before). This is sound: on a trace where every lemma held up
  // to the last cycle, each task shows its group in this one, so together
  // they show every lemma in every cycle.
`ifndef GROUP
  `define GROUP 0
`endif
`define CHECKED(g) (`GROUP == 0 || `GROUP == (g))

  logic             ok_main;
  logic             ok_phase;
  logic             ok_samples;
  logic             ok_held;
  logic [LANES-1:0] ok_key;
  logic             ok_lockstep;
  logic             ok_original;
  logic             ok_rerun;
  logic             ok_before = 1'b1;

  always_ff @(posedge clk) begin
    ok_before <= ok_main && ok_phase && ok_samples && ok_held && &ok_key && ok_lockstep &&
                 ok_original && ok_rerun;
  end

  always_comb begin
    assume (ok_before);
  end

  // main properties
  always_comb begin
    ok_main = 1'b1;
    if (rst_n) begin
      if (!(done_original == done_mutant)) begin
        ok_main = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (done_original == done_mutant);
      end
      if (u_original.ready && held) begin
        if (!(seq_original == seq_mutant)) begin
          ok_main = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (seq_original == seq_mutant);
        end
      end
    end
  end

  // Strengthening lemmas for induction follow. None of them is assumed.

  // step and read the registers as the RTL does
  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [94:0] bits;
    bits = 95'(state);
    for (int n = 31; n < 31 + steps; n++) begin
      bits[n] = bits[n-28] ^ bits[n-31];
    end
    return bits[steps +: 31];
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [94:0] bits;
    bits = 95'(state);
    for (int n = 31; n < 31 + steps; n++) begin
      bits[n] = bits[n-28] ^ bits[n-29] ^ bits[n-30] ^ bits[n-31];
    end
    return bits[steps +: 31];
  endfunction

  function automatic logic [61:0] step(input logic [61:0] state);
    return {advance_x1(state[61:31], 32), advance_x2(state[30:0], 32)};
  endfunction

  function automatic logic [35:0] output_bits(input logic [61:0] state);
    logic [35:0] bits1;
    logic [35:0] bits2;
    bits1 = 36'(state[61:31]);
    bits2 = 36'(state[30:0]);
    for (int n = 31; n < 36; n++) begin
      bits1[n] = bits1[n-28] ^ bits1[n-31];
      bits2[n] = bits2[n-28] ^ bits2[n-29] ^ bits2[n-30] ^ bits2[n-31];
    end
    return bits1 ^ bits2;
  endfunction

  // form the first RUN state of the last lane from the samples
  logic [30:0] aligned;
  logic [61:0] first_state;

  always_comb begin
    logic [30:0] advanced;
    aligned = u_original.c_init;
    for (int k = 0; k < 4; k++) begin
      advanced = advance_x2(aligned, 2 << k);
      for (int j = 0; j < 31; j++) begin
        if (u_original.align_x2[j % 6][k]) begin
          aligned[j] = advanced[j];
        end
      end
    end
  end

  assign first_state = {u_original.x1_first, aligned};

  // follow the mutant's phase register
  // Every reader inside the mutant sees bit 0 as 1 and the flip-flop of bit 0
  // drives nothing, so the register is rebuilt here from the mutant's
  // phase_next. Bit 1 is tied to the mutant's own bit below.
  logic [1:0] phase_mutant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_mutant <= IDLE;
    end else begin
      phase_mutant <= u_mutant.phase_next;
    end
  end

  // record the last lane's run of the original, one state per count
  // Keep the trace in plain flip-flops, not a memory, so that induction
  // sees every entry.
  logic [STEPS-1:0][61:0]   trace;
  logic [STEPS-2:0][61:0]   stepped;

  always_ff @(posedge clk) begin
    for (int k = 0; k < STEPS; k++) begin
      if (!u_original.ready && u_original.lane == 2'(LAST) && u_original.phase == RUN &&
          u_original.count == 7'(k)) begin
        trace[k] <= {u_original.x1, u_original.x2};
      end
    end
  end

  // step each recorded state once
  for (genvar k = 0; k < STEPS - 1; k++) begin : g_step
    assign stepped[k] = step(trace[k+1]);
  end

  logic [61:0] state_original;
  logic [61:0] state_mutant;
  logic [6:0]  count_first;
  logic        ready;

  assign state_original = {u_original.x1, u_original.x2};
  assign state_mutant = {u_mutant.x1, u_mutant.x2};
  assign count_first = u_original.count_first;
  assign ready = u_original.ready;

  // phase copies and counts of each generator
  always_comb begin
    ok_phase = 1'b1;
    if (rst_n && !first) begin
      for (int c = 0; c < 3; c++) begin
        if (!(u_original.run_x1[c] == (u_original.phase == RUN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.run_x1[c] == (u_original.phase == RUN));
        end
        if (!(u_mutant.run_x1[c] == (phase_mutant == RUN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_mutant.run_x1[c] == (phase_mutant == RUN));
        end
      end
      for (int c = 0; c < 6; c++) begin
        if (!(u_original.run_x2[c] == (u_original.phase == RUN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.run_x2[c] == (u_original.phase == RUN));
        end
        if (!(u_mutant.run_x2[c] == (phase_mutant == RUN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_mutant.run_x2[c] == (phase_mutant == RUN));
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (!(u_original.aligning[c] == (u_original.phase == ALIGN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.aligning[c] == (u_original.phase == ALIGN));
        end
        if (!(u_mutant.aligning[c] == (phase_mutant == ALIGN))) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_mutant.aligning[c] == (phase_mutant == ALIGN));
        end
      end
      if (!(phase_mutant[1] == u_mutant.phase[1])) begin
        ok_phase = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (phase_mutant[1] == u_mutant.phase[1]);
      end
      if (!(u_original.run_count == (u_original.phase == RUN))) begin
        ok_phase = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.run_count == (u_original.phase == RUN));
      end
      if (!(u_mutant.run_count == (phase_mutant == RUN))) begin
        ok_phase = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_mutant.run_count == (phase_mutant == RUN));
      end
      if (!(u_original.lane <= 2'(LAST))) begin
        ok_phase = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.lane <= 2'(LAST));
      end
      if (!(u_mutant.lane <= 2'(LAST))) begin
        ok_phase = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_mutant.lane <= 2'(LAST));
      end
      if (u_original.phase == ALIGN) begin
        if (!(u_original.count >= 7'd50)) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.count >= 7'd50);
        end
      end
      if (phase_mutant == ALIGN) begin
        if (!(u_mutant.count >= 7'd50)) begin
          ok_phase = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_mutant.count >= 7'd50);
        end
      end
    end
  end

  // samples and ready agree
  always_comb begin
    ok_samples = 1'b1;
    if (rst_n && !first) begin
      if (!(u_original.ready == u_mutant.ready)) begin
        ok_samples = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.ready == u_mutant.ready);
      end
      if (!(u_original.prb == u_mutant.prb)) begin
        ok_samples = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.prb == u_mutant.prb);
      end
      if (!(u_original.align_x1 == u_mutant.align_x1)) begin
        ok_samples = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.align_x1 == u_mutant.align_x1);
      end
      for (int c = 0; c < 6; c++) begin
        if (!(u_original.align_x2[c] == u_mutant.align_x2[c])) begin
          ok_samples = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.align_x2[c] == u_mutant.align_x2[c]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (!(u_original.key[l] == u_mutant.key[l])) begin
          ok_samples = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.key[l] == u_mutant.key[l]);
        end
      end
      if (ready) begin
        if (!(u_original.phase == IDLE)) begin
          ok_samples = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.phase == IDLE);
        end
      end
    end
  end

  // hold the samples of the inputs that the watch holds
  always_comb begin
    ok_held = 1'b1;
    if (rst_n && !first && held) begin
      if (!(u_original.prb == nb_prb0)) begin
        ok_held = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.prb == nb_prb0);
      end
      if (!(u_original.align_x1 == 4'(nb_prb0[3:0] * 4'd3))) begin
        ok_held = 1'b0;
      end
      if (`CHECKED(1)) begin
        assert (u_original.align_x1 == 4'(nb_prb0[3:0] * 4'd3));
      end
      for (int c = 0; c < 6; c++) begin
        if (!(u_original.align_x2[c] == 4'(nb_prb0[3:0] * 4'd3))) begin
          ok_held = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.align_x2[c] == 4'(nb_prb0[3:0] * 4'd3));
        end
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_key
    always_comb begin
      ok_key[i] = 1'b1;
      if (rst_n && !first && held) begin
        if (!(u_original.key[i] == {u_original.g_key[i].block, hyp[i].n_id})) begin
          ok_key[i] = 1'b0;
        end
        if (`CHECKED(1)) begin
          assert (u_original.key[i] == {u_original.g_key[i].block, hyp[i].n_id});
        end
      end
    end
  end

  // run in lockstep after a start
  always_comb begin
    ok_lockstep = 1'b1;
    if (rst_n && !first && !ready) begin
      if (!(u_original.phase != IDLE)) begin
        ok_lockstep = 1'b0;
      end
      if (`CHECKED(2)) begin
        assert (u_original.phase != IDLE);
      end
      if (!(phase_mutant == u_original.phase)) begin
        ok_lockstep = 1'b0;
      end
      if (`CHECKED(2)) begin
        assert (phase_mutant == u_original.phase);
      end
      if (!(u_mutant.lane == u_original.lane)) begin
        ok_lockstep = 1'b0;
      end
      if (`CHECKED(2)) begin
        assert (u_mutant.lane == u_original.lane);
      end
      if (u_original.phase != LOAD) begin
        if (!(state_mutant == state_original)) begin
          ok_lockstep = 1'b0;
        end
        if (`CHECKED(2)) begin
          assert (state_mutant == state_original);
        end
        if (!(u_mutant.count == u_original.count)) begin
          ok_lockstep = 1'b0;
        end
        if (`CHECKED(2)) begin
          assert (u_mutant.count == u_original.count);
        end
      end
      if (u_original.phase == ALIGN) begin
        if (!(u_original.count == count_first)) begin
          ok_lockstep = 1'b0;
        end
        if (`CHECKED(2)) begin
          assert (u_original.count == count_first);
        end
      end
      if (u_original.phase == RUN) begin
        if (!(u_original.count <= count_first)) begin
          ok_lockstep = 1'b0;
        end
        if (`CHECKED(2)) begin
          assert (u_original.count <= count_first);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (2'(l) < u_original.lane) begin
          if (!(seq_mutant[l] == seq_original[l])) begin
            ok_lockstep = 1'b0;
          end
          if (`CHECKED(2)) begin
            assert (seq_mutant[l] == seq_original[l]);
          end
        end
      end
    end
  end

  // run the last lane of the original against the trace
  always_comb begin
    ok_original = 1'b1;
    if (rst_n && !first && !ready && u_original.lane == 2'(LAST)) begin
      if (u_original.phase == ALIGN) begin
        if (!(u_original.x1 == u_original.x1_first)) begin
          ok_original = 1'b0;
        end
        if (`CHECKED(3)) begin
          assert (u_original.x1 == u_original.x1_first);
        end
        if (!(u_original.x2 == u_original.c_init)) begin
          ok_original = 1'b0;
        end
        if (`CHECKED(3)) begin
          assert (u_original.x2 == u_original.c_init);
        end
      end
      if (u_original.phase == RUN) begin
        if (u_original.count == count_first) begin
          if (!(state_original == first_state)) begin
            ok_original = 1'b0;
          end
          if (`CHECKED(3)) begin
            assert (state_original == first_state);
          end
        end else begin
          if (!(trace[count_first] == first_state)) begin
            ok_original = 1'b0;
          end
          if (`CHECKED(3)) begin
            assert (trace[count_first] == first_state);
          end
          for (int k = 1; k < STEPS - 1; k++) begin
            if (7'(k) > u_original.count && 7'(k) < count_first) begin
              if (!(trace[k] == stepped[k])) begin
                ok_original = 1'b0;
              end
              if (`CHECKED(30 + k / 19)) begin
                assert (trace[k] == stepped[k]);
              end
            end
          end
          for (int k = 0; k < STEPS - 1; k++) begin
            if (7'(k) == u_original.count) begin
              if (!(state_original == stepped[k])) begin
                ok_original = 1'b0;
              end
              if (`CHECKED(30 + k / 19)) begin
                assert (state_original == stepped[k]);
              end
            end
          end
        end
      end
    end
  end

  // rerun the last lane in the mutant while the inputs hold
  always_comb begin
    ok_rerun = 1'b1;
    if (rst_n && !first && ready && held) begin
      if (!(u_original.lane == 2'(LAST))) begin
        ok_rerun = 1'b0;
      end
      if (`CHECKED(4)) begin
        assert (u_original.lane == 2'(LAST));
      end
      if (!(u_mutant.lane == 2'(LAST))) begin
        ok_rerun = 1'b0;
      end
      if (`CHECKED(4)) begin
        assert (u_mutant.lane == 2'(LAST));
      end
      for (int l = 0; l < LAST; l++) begin
        if (!(seq_mutant[l] == seq_original[l])) begin
          ok_rerun = 1'b0;
        end
        if (`CHECKED(4)) begin
          assert (seq_mutant[l] == seq_original[l]);
        end
      end
      if (!(trace[count_first] == first_state)) begin
        ok_rerun = 1'b0;
      end
      if (`CHECKED(4)) begin
        assert (trace[count_first] == first_state);
      end
      for (int k = 0; k < STEPS - 1; k++) begin
        if (7'(k) < count_first) begin
          if (!(trace[k] == stepped[k])) begin
            ok_rerun = 1'b0;
          end
          if (`CHECKED(40 + k / 19)) begin
            assert (trace[k] == stepped[k]);
          end
        end
      end
      if (!(output_bits(trace[0]) == seq_original[LAST])) begin
        ok_rerun = 1'b0;
      end
      if (`CHECKED(4)) begin
        assert (output_bits(trace[0]) == seq_original[LAST]);
      end
      if (phase_mutant == ALIGN) begin
        if (!(u_mutant.x1 == u_mutant.x1_first)) begin
          ok_rerun = 1'b0;
        end
        if (`CHECKED(5)) begin
          assert (u_mutant.x1 == u_mutant.x1_first);
        end
        if (!(u_mutant.x2 == u_mutant.c_init)) begin
          ok_rerun = 1'b0;
        end
        if (`CHECKED(5)) begin
          assert (u_mutant.x2 == u_mutant.c_init);
        end
        if (!(u_mutant.count == count_first)) begin
          ok_rerun = 1'b0;
        end
        if (`CHECKED(5)) begin
          assert (u_mutant.count == count_first);
        end
      end
      if (phase_mutant == RUN) begin
        if (!(u_mutant.count <= count_first)) begin
          ok_rerun = 1'b0;
        end
        if (`CHECKED(5)) begin
          assert (u_mutant.count <= count_first);
        end
        for (int k = 0; k < STEPS; k++) begin
          if (7'(k) == u_mutant.count) begin
            if (!(state_mutant == trace[k])) begin
              ok_rerun = 1'b0;
            end
            if (`CHECKED(4)) begin
              assert (state_mutant == trace[k]);
            end
          end
        end
      end
    end
  end

endmodule
