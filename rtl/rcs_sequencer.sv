// Engine sequencer
module rcs_sequencer
  import rcs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // configuration
  input  cfg_t                      cfg,

  // input buffer
  input  logic                      buf_ready,
  input  logic                      buf_sf_valid,
  input  logic [9:0]                buf_sfn,
  input  logic [3:0]                buf_sfi,
  input  logic [2:0]                buf_first_sym,
  input  logic                      buf_lost,
  input  logic                      buf_taken,
  output logic                      eng_start,
  output logic                      eng_done,
  output logic                      eng_rd_en,
  output logic [8:0]                eng_rd_addr,
  input  logic [63:0]               eng_rd_data,

  // Gold generator
  input  logic                      gold_done,
  input  logic [LANES-1:0][3:0][35:0] gold_seq,
  output hyp_t [LANES-1:0]          gold_hyp,

  // lane settings for the current subframe
  output logic [LANES-1:0]          lane_enable,
  output logic [LANES-1:0]          lane_run,
  output logic [LANES-1:0]          lane_first,
  output logic [LANES-1:0]          lane_halve,
  output logic [LANES-1:0][3:0]     lane_shift,
  output logic [LANES-1:0]          lane_last,
  output logic [LANES-1:0][3:0][35:0] lane_seq,
  output logic [LANES-1:0]          lane_group_a,
  output logic [LANES-1:0]          lane_group_b,
  output logic [LANES-1:0]          lane_cover,
  output logic [LANES-1:0][5:0]     lane_prb_mask,
  output logic [LANES-1:0][23:0]    lane_gate_thr,
  output logic [LANES-1:0][23:0]    lane_det_thr,
  output logic [6:0]                run_nb_prb0,
  output logic [2:0]                run_first_sym,

  // RE broadcast
  output logic                      bc_valid,
  output logic [4:0]                bc_valid_copy,
  output logic [LANES-1:0]          bc_pilot,
  output logic [LANES-1:0]          bc_high,
  output logic                      bc_dmrs,
  output logic [17:0]               bc_pair,
  output logic [11:0]               bc_re_i,
  output logic [11:0]               bc_re_q,
  output logic [8:0]                bc_addr,
  output logic                      bc_read,
  output logic [(LANES+1)/2-1:0]    bc_rot_select,
  output logic                      bc_rot_shift,
  output logic [3:0]                bc_symbol,
  output logic [1:0]                bc_part,
  output logic [2:0]                bc_prb,
  output logic [3:0]                bc_carrier,

  // pass handshakes
  input  logic                      corr_done,
  input  logic                      det_done,
  input  logic [LANES-1:0]          decision_valid,
  input  logic [LANES-1:0]          decision_pass,
  input  logic [LANES-1:0]          drain_done,

  // status
  output logic [LANES-1:0]          ev_refused,
  output logic [LANES-1:0]          lane_running,
  output logic [LANES-1:0]          lane_draining,
  output logic [LANES-1:0]          lane_pending
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    START,
    SETTLE,
    PILOT,
    CORRECT,
    DATA,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_PENDING,
    LANE_RUNNING
  } mode_t;

  // keep the state in its binary code
  // One-hot, the START bit equals the kept start_load copies and synthesis
  // merges it into one of them, which the RTL comparison cannot follow.
  (* fsm_encoding = "none" *)
  state_t state;
  logic [LANE_W-1:0] lane_index;
  logic [LANE_W-1:0] lane_index_next;
  logic [LANES-1:0] entering_prepare;
  logic             engine_busy;
  logic             engine_clk;

  // number the engine's subframe
  // The subframe waits at the ingress until engine start, so its fields hold
  // until then.
  logic [13:0] sf_linear;
  logic        lost_q;

  assign sf_linear = 14'(buf_sfn) * 14'd10 + 14'(buf_sfi);

  // split the block by lane and by level
  // The ingress takes no block while a subframe waits for the engine, so cfg
  // is this subframe's block until engine start.
  hyp_t        cfg_hyp [LANES];
  logic [23:0] gate_table [LEVELS];
  logic [23:0] det_table [LEVELS];

  for (genvar l = 0; l < LANES; l++) begin : g_cfg_hyp
    assign cfg_hyp[l] = cfg.hyp[l];
  end

  for (genvar v = 0; v < LEVELS; v++) begin : g_cfg_level
    assign gate_table[v] = cfg.gate_thr[v];
    assign det_table[v] = cfg.det_thr[v];
  end

  // take new hypotheses
  hyp_t             hyp [LANES];
  logic [LANES-1:0] take;
  logic [LANES-1:0] start_now;
  logic [LANES-1:0] late;

  assign take = buf_taken ? cfg.hyp_new : '0;

  // pass the lanes' hypotheses to the Gold generator
  // An unmarked lane keeps its own hypothesis, so the generator follows the
  // lane and not the block's copy of it. The block's copy serves a lane that
  // holds none.
  for (genvar l = 0; l < LANES; l++) begin : g_gold_hyp
    hyp_t own;
    logic use_block;

    assign own = hyp[l];
    assign use_block = cfg.hyp_new[l] || !own.valid;
    assign gold_hyp[l] = use_block ? cfg_hyp[l] : own;
  end

  // test one lane's start per cycle
  // One-hot select registers pick the lane, one set to six bits, so that
  // each select line drives six pins.
  localparam int PICK_COPIES = 6;

  logic [LANES-1:0] pick [PICK_COPIES];
  logic [17:0]      lane_fields [LANES];
  logic [17:0]      block_fields [LANES];
  logic [17:0]      pick_lane;
  logic [17:0]      pick_block;
  logic             pick_take;
  logic [17:0]      prepare_fields;
  logic [3:0]       prepare_level;
  logic [13:0]      start_linear;
  logic [14:0]      distance;
  logic [13:0]      offset;
  logic             prepare_start;
  logic             prepare_late;

  for (genvar l = 0; l < LANES; l++) begin : g_fields
    hyp_t own;
    hyp_t block;

    assign own = hyp[l];
    assign block = cfg_hyp[l];
    assign lane_fields[l] = {own.level, own.sfn0, own.sfi0};
    assign block_fields[l] = {block.level, block.sfn0, block.sfi0};
  end

  always_comb begin
    pick_lane = '0;
    pick_block = '0;
    pick_take = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 18; b++) begin
        pick_lane[b] = pick_lane[b] | (pick[b / 6][l] & lane_fields[l][b]);
        pick_block[b] = pick_block[b] | (pick[3 + b / 6][l] & block_fields[l][b]);
      end
      pick_take = pick_take | (pick[0][l] & take[l]);
    end
    prepare_fields = pick_take ? pick_block : pick_lane;
    prepare_level = (prepare_fields[17:14] > 4'd8) ? 4'd8 : prepare_fields[17:14];
    start_linear = 14'(prepare_fields[13:4]) * 14'd10 + 14'(prepare_fields[3:0]);
    distance = {1'b0, sf_linear} - {1'b0, start_linear};
    if (distance[14]) begin
      offset = 14'(distance + 15'd10240);
    end else begin
      offset = distance[13:0];
    end
    prepare_start = offset == '0;
    prepare_late = (offset != '0) && (offset < (14'd1 << prepare_level));
  end

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < PICK_COPIES; c++) begin
        pick[c] <= '0;
      end
    end else if (engine_busy) begin
      for (int c = 0; c < PICK_COPIES; c++) begin
        pick[c] <= entering_prepare;
      end
    end
  end

  // find the scale of repetition n
  function automatic logic [3:0] log2_floor(input logic [8:0] n);
    logic [3:0] result;
    result = '0;
    for (int b = 1; b < 9; b++) begin
      if (n[b]) begin
        result = 4'(b);
      end
    end
    return result;
  endfunction

  // count the repetitions of a level, taking levels above 8 as 8
  function automatic logic [8:0] repetitions(input logic [3:0] level);
    return (level > 4'd8) ? 9'd256 : 9'd1 << level;
  endfunction

  // step the engine
  state_t state_next;
  logic   pilot_last;
  logic   data_last;
  logic   pilot_active;
  logic   pilot_select;
  logic   pilot_counting;
  logic   data_active;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (buf_ready && gold_done) begin
          state_next = PREPARE;
        end
      end

      // select thresholds and test starts, one lane per cycle
      PREPARE: begin
        if (lane_index == LANE_W'(LANES - 1)) begin
          state_next = START;
        end
      end

      START: begin
        state_next = SETTLE;
      end

      SETTLE: begin
        state_next = PILOT;
      end

      PILOT: begin
        if (pilot_last) begin
          state_next = CORRECT;
        end
      end

      CORRECT: begin
        if (corr_done) begin
          state_next = DATA;
        end
      end

      DATA: begin
        if (data_last) begin
          state_next = FINISH;
        end
      end

      FINISH: begin
        if (det_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  logic       run_load;

  assign lane_index_next = (state == PREPARE) ? lane_index + 1'b1 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // gate the engine's clock
  // The engine clock runs through a run and for ENGINE_DRAIN cycles after it
  // or after a reset, until the read pipeline and the broadcast have settled
  // at their idle values. Each gated register also holds without
  // engine_busy, so that it keeps its value in the ungated unit too.
  localparam logic [3:0] ENGINE_DRAIN = 4'd8;

  logic [3:0] engine_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle <= '0;
    end else if (state != IDLE) begin
      engine_idle <= '0;
    end else if (engine_idle != ENGINE_DRAIN) begin
      engine_idle <= engine_idle + 4'd1;
    end
  end

  assign engine_busy = state != IDLE || state_next != IDLE || engine_idle != ENGINE_DRAIN;

  rcs_clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (engine_busy),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // Keep the pilot flag three times: for the read issue, for the symbol of
  // the read and its descriptor, and for the chunk counters.
  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_active <= 1'b0;
      pilot_select <= 1'b0;
      pilot_counting <= 1'b0;
      data_active <= 1'b0;
      lane_index <= '0;
      eng_start <= 1'b0;
      eng_done <= 1'b0;
      run_load <= 1'b0;
    end else if (engine_busy) begin
      pilot_active <= state_next == PILOT;
      pilot_select <= state_next == PILOT;
      pilot_counting <= state_next == PILOT;
      data_active <= state_next == DATA;
      eng_start <= state_next == START && state == PREPARE;
      eng_done <= state_next == IDLE && state == FINISH;
      run_load <= state_next == START && state == PREPARE;
      lane_index <= lane_index_next;
    end
  end

  // hold the subframe's fields for the run
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
      run_nb_prb0 <= '0;
      run_first_sym <= '0;
    end else if (engine_busy && run_load) begin
      lost_q <= buf_lost;
      run_nb_prb0 <= cfg.nb_prb0;
      run_first_sym <= buf_first_sym;
    end
  end

  // flag the cycle before each per-lane load
  logic             entering_start;

  always_comb begin
    entering_start = state == PREPARE && lane_index == LANE_W'(LANES - 1);
    for (int l = 0; l < LANES; l++) begin
      entering_prepare[l] = (state == IDLE && state_next == PREPARE && l == 0) ||
                            (state == PREPARE && lane_index == LANE_W'(l - 1) && l != 0);
    end
  end

  // update each lane in the specification's order at engine start
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mode_t      mode;
    logic       draining;
    logic [8:0] count;
    logic       lane_run_start;
    mode_t      next_mode;
    logic [8:0] next_count;
    logic       refuse;
    hyp_t       next_hyp;

    always_comb begin
      next_hyp = take[l] ? cfg_hyp[l] : hyp[l];
      next_mode = mode;
      next_count = count + 9'd1;
      refuse = 1'b0;

      // 1. take a new hypothesis, abandoning a running one
      if (take[l] && next_hyp.valid) begin
        next_mode = LANE_PENDING;
      end else if (take[l]) begin
        next_mode = LANE_IDLE;
      end

      // 2. start, or refuse a late start or a start while draining
      if (next_mode == LANE_PENDING && buf_sf_valid) begin
        if (start_now[l] && draining) begin
          next_mode = LANE_IDLE;
          refuse = 1'b1;
        end else if (start_now[l]) begin
          next_mode = LANE_RUNNING;
          next_count = 9'd1;
        end else if (late[l]) begin
          next_mode = LANE_IDLE;
          refuse = 1'b1;
        end
      end
    end

    // Strobe each load through its own copy, one copy to six bits, so that
    // no strobe drives more than 16 pins.
    localparam int HYP_W = 38;
    localparam int PREPARE_W = 50;
    localparam int START_W = HYP_W + 144 + 19;
    localparam int PREPARE_COPIES = (PREPARE_W + 5) / 6;
    localparam int START_COPIES = (START_W + 5) / 6;

    logic                 prepare_load [PREPARE_COPIES];
    logic                 start_load [START_COPIES];
    logic [PREPARE_W-1:0] prepare_bits;
    logic [PREPARE_W-1:0] prepare_next;
    logic [START_W-1:0]   start_bits;
    logic [START_W-1:0]   start_next;
    hyp_t                 held_hyp;
    logic [1:0]           held_mode;
    logic [3:0]           held_shift;

    (* keep *)
    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < PREPARE_COPIES; c++) begin
          prepare_load[c] <= 1'b0;
        end
        for (int c = 0; c < START_COPIES; c++) begin
          start_load[c] <= 1'b0;
        end
      end else if (engine_busy) begin
        for (int c = 0; c < PREPARE_COPIES; c++) begin
          prepare_load[c] <= entering_prepare[l];
        end
        for (int c = 0; c < START_COPIES; c++) begin
          start_load[c] <= entering_start;
        end
      end
    end

    // hold the thresholds of the lane's level and its start test
    assign prepare_next = {gate_table[prepare_level], det_table[prepare_level], prepare_start, prepare_late};
    assign {lane_gate_thr[l], lane_det_thr[l], start_now[l], late[l]} = prepare_bits;

    // 3. combine this subframe as repetition n of a running lane
    assign start_next = {next_hyp, gold_seq[l], next_mode, next_count,
                         next_mode == LANE_RUNNING, next_count == 9'd1,
                         (next_count != 9'd1) && ((next_count & (next_count - 9'd1)) == '0),
                         next_count == repetitions(next_hyp.level), log2_floor(next_count)};
    assign {held_hyp, lane_seq[l], held_mode, count, lane_run_start, lane_first[l], lane_halve[l], lane_last[l],
            held_shift} = start_bits;
    assign hyp[l] = held_hyp;
    assign lane_shift[l] = held_shift;

    // Every PREPARE loads all lanes' thresholds and start tests before the
    // START that reads them, so they need no reset.
    always_ff @(posedge engine_clk) begin
      if (engine_busy) begin
        for (int b = 0; b < PREPARE_W; b++) begin
          if (prepare_load[b / 6]) begin
            prepare_bits[b] <= prepare_next[b];
          end
        end
      end
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_bits <= '0;
      end else if (engine_busy) begin
        for (int b = 0; b < START_W; b++) begin
          if (start_load[b / 6]) begin
            start_bits[b] <= start_next[b];
          end
        end
      end
    end

    // track decisions and drains between engine starts
    logic finished;
    logic running_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finished <= 1'b0;
        draining <= 1'b0;
        ev_refused[l] <= 1'b0;
      end else begin
        ev_refused[l] <= start_load[START_COPIES-1] && refuse;
        if (start_load[START_COPIES-1]) begin
          finished <= 1'b0;
        end else if (state == FINISH && det_done) begin
          finished <= 1'b1;
        end
        if (drain_done[l]) begin
          draining <= 1'b0;
        end
        if (state == FINISH && det_done && decision_valid[l]) begin
          draining <= decision_pass[l];
        end
      end
    end

    // A running lane stops at its decision and is idle after it.
    assign running_now = held_mode == LANE_RUNNING && !(finished && lane_last[l]);
    assign lane_run[l] = lane_run_start && !finished;
    always_comb begin
      if (running_now) begin
        mode = LANE_RUNNING;
      end else if (held_mode == LANE_PENDING) begin
        mode = LANE_PENDING;
      end else begin
        mode = LANE_IDLE;
      end
    end

    // enable the lane clock
    // It runs from the cycle after engine start to the decision, and while
    // the lane drains.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable[l] <= 1'b0;
      end else begin
        lane_enable[l] <= lane_run[l] || draining;
      end
    end

    // derive the settings of the hypothesis
    hyp_t settings;

    assign settings = hyp[l];
    assign lane_group_a[l] = settings.distributed || !settings.port[1];
    assign lane_group_b[l] = settings.distributed || settings.port[1];
    assign lane_cover[l] = !settings.distributed && settings.port[0];
    assign lane_prb_mask[l] = settings.prb_mask;
    assign lane_running[l] = mode == LANE_RUNNING;
    assign lane_pending[l] = mode == LANE_PENDING;
    assign lane_draining[l] = draining;
  end

  // issue the reads
  // The pilot pass reads four words per PRB and DMRS symbol in a six-cycle
  // group (subcarriers 0 and 1, 5, 6, then 10 and 11), so that one pilot RE
  // leaves per cycle. The data pass reads one word every other cycle.
  logic [3:0] chunk_symbol;
  logic [2:0] chunk_prb;
  logic [3:0] chunk_step;
  logic [1:0] pilot_symbol;
  logic       data_phase;
  logic       pair_chunk;
  logic [3:0] pair_entry;
  logic       issue;
  logic       issue_low;
  logic       issue_high;
  logic [2:0] issue_word;
  logic [3:0] issue_symbol;
  logic       chunk_end;

  // map a pilot index to its DMRS symbol
  function automatic logic [3:0] dmrs_symbol(input logic [1:0] index);
    case (index)
      2'd0: return 4'd5;
      2'd1: return 4'd6;
      2'd2: return 4'd12;
      default: return 4'd13;
    endcase
  endfunction

  // order the words of a pair chunk
  // A chunk of symbols 5 and 6 (or 12 and 13) of one PRB sends its eight
  // words with DMRS first and its four other words last, so the detector's
  // sums stand still for the last eight REs.
  function automatic logic [3:0] pair_word(input logic [3:0] step);
    case (step)
      4'd0: return {1'b0, 3'd0};
      4'd1: return {1'b0, 3'd2};
      4'd2: return {1'b0, 3'd3};
      4'd3: return {1'b0, 3'd5};
      4'd4: return {1'b1, 3'd0};
      4'd5: return {1'b1, 3'd2};
      4'd6: return {1'b1, 3'd3};
      4'd7: return {1'b1, 3'd5};
      4'd8: return {1'b0, 3'd1};
      4'd9: return {1'b0, 3'd4};
      4'd10: return {1'b1, 3'd1};
      default: return {1'b1, 3'd4};
    endcase
  endfunction

  always_comb begin
    issue = 1'b0;
    issue_low = 1'b1;
    issue_high = 1'b1;
    issue_word = chunk_step[2:0];
    issue_symbol = chunk_symbol;
    chunk_end = 1'b0;
    pilot_last = 1'b0;
    data_last = 1'b0;
    pair_chunk = chunk_symbol == 4'd5 || chunk_symbol == 4'd12;
    pair_entry = '0;

    if (pilot_active) begin
      chunk_end = chunk_step == 4'd5;
      pilot_last = chunk_end && pilot_symbol == 2'd3 && chunk_prb == 3'd5;
      case (chunk_step)
        4'd0: begin
          issue = 1'b1;
          issue_word = 3'd0;
        end
        4'd2: begin
          issue = 1'b1;
          issue_low = 1'b0;
          issue_word = 3'd2;
        end
        4'd3: begin
          issue = 1'b1;
          issue_high = 1'b0;
          issue_word = 3'd3;
        end
        4'd4: begin
          issue = 1'b1;
          issue_word = 3'd5;
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end else if (data_active) begin
      issue = !data_phase;
      if (pair_chunk) begin
        pair_entry = pair_word(chunk_step);
        issue_symbol = chunk_symbol + {3'b000, pair_entry[3]};
        issue_word = pair_entry[2:0];
        chunk_end = data_phase && chunk_step == 4'd11;
      end else begin
        chunk_end = data_phase && chunk_step == 4'd5;
      end
      data_last = chunk_end && chunk_symbol == 4'd12 && chunk_prb == 3'd5;
    end

    if (pilot_select) begin
      issue_symbol = dmrs_symbol(pilot_symbol);
    end
  end

  // order the chunks of the data pass
  // Symbols 5 and 6, and 12 and 13, go PRB by PRB in pair chunks, so that
  // the detector finishes one PRB's coherent sums before the next.
  logic [3:0] next_symbol;
  logic [2:0] next_prb;

  always_comb begin
    next_symbol = chunk_symbol;
    next_prb = chunk_prb + 3'd1;
    if (chunk_prb == 3'd5) begin
      next_symbol = chunk_symbol + (pair_chunk ? 4'd2 : 4'd1);
      next_prb = '0;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_symbol <= '0;
      chunk_prb <= '0;
      chunk_step <= '0;
      pilot_symbol <= '0;
      data_phase <= 1'b0;
    end else if (engine_busy) begin
      if (pilot_counting) begin
        chunk_step <= chunk_end ? 4'd0 : chunk_step + 4'd1;
        if (chunk_end) begin
          chunk_prb <= (chunk_prb == 3'd5) ? 3'd0 : chunk_prb + 3'd1;
          if (chunk_prb == 3'd5) begin
            pilot_symbol <= pilot_symbol + 2'd1;
          end
        end
      end else if (data_active) begin
        data_phase <= !data_phase;
        if (chunk_end) begin
          chunk_step <= '0;
          chunk_symbol <= next_symbol;
          chunk_prb <= next_prb;
        end else if (data_phase) begin
          chunk_step <= chunk_step + 4'd1;
        end
      end else begin
        chunk_symbol <= {1'b0, run_first_sym};
        chunk_prb <= '0;
        chunk_step <= '0;
        pilot_symbol <= '0;
        data_phase <= 1'b0;
      end
    end
  end

  // follow each read with its descriptor
  // The word comes back two cycles after the read.
  typedef struct packed {
    logic       valid;
    logic       pilot;
    logic       low;
    logic       high;
    logic [3:0] symbol;
    logic [2:0] prb;
    logic [2:0] word;
  } read_t;

  read_t read_issued;
  read_t read_wait;
  read_t read_back;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_rd_en <= 1'b0;
      eng_rd_addr <= '0;
      read_issued <= '0;
      read_wait <= '0;
      read_back <= '0;
    end else if (engine_busy) begin
      eng_rd_en <= issue;
      eng_rd_addr <= 9'(issue_symbol) * 9'd36 + 9'(chunk_prb) * 9'd6 + 9'(issue_word);
      read_issued.valid <= issue;
      read_issued.pilot <= pilot_select;
      read_issued.low <= issue_low;
      read_issued.high <= issue_high;
      read_issued.symbol <= issue_symbol;
      read_issued.prb <= chunk_prb;
      read_issued.word <= issue_word;
      read_wait <= read_issued;
      read_back <= read_wait;
    end
  end

  // pick the RE of the returning word
  // A word with two REs sends its low RE at once and its high RE in the next
  // cycle. No select is set in a lost subframe, which so goes out as zeros.
  localparam int SELECT_COPIES = 3;

  read_t       held;
  logic [23:0] held_re;
  logic        pick_low [SELECT_COPIES];
  logic        pick_high [SELECT_COPIES];
  logic        pick_held [SELECT_COPIES];
  logic        back_valid [4];
  read_t       out_read;
  logic        out_high;
  logic [23:0] out_re;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (engine_busy) begin
      held.valid <= read_back.valid && read_back.low && read_back.high;
      held.pilot <= read_back.pilot;
      held.low <= 1'b0;
      held.high <= 1'b1;
      held.symbol <= read_back.symbol;
      held.prb <= read_back.prb;
      held.word <= read_back.word;
    end
  end

  // Take the high RE only for a word that pick_held sends in the next cycle,
  // so that it needs no reset.
  always_ff @(posedge engine_clk) begin
    if (engine_busy && read_back.valid && read_back.low && read_back.high) begin
      held_re <= {eng_rd_data[59:48], eng_rd_data[43:32]};
    end
  end

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        pick_low[c] <= 1'b0;
        pick_high[c] <= 1'b0;
        pick_held[c] <= 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        back_valid[c] <= 1'b0;
      end
    end else if (engine_busy) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        pick_low[c] <= !lost_q && read_wait.valid && read_wait.low;
        pick_high[c] <= !lost_q && read_wait.valid && !read_wait.low;
        pick_held[c] <= !lost_q && read_back.valid && read_back.low && read_back.high;
      end
      for (int c = 0; c < 4; c++) begin
        back_valid[c] <= read_wait.valid;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      out_re[b] = (pick_low[b / 8] & eng_rd_data[b < 12 ? b : b + 4]) |
                  (pick_high[b / 8] & eng_rd_data[b < 12 ? b + 32 : b + 36]) |
                  (pick_held[b / 8] & held_re[b]);
    end
    out_read.valid = back_valid[0] ? read_back.valid : held.valid;
    out_read.pilot = back_valid[0] ? read_back.pilot : held.pilot;
    out_read.low = back_valid[0] ? read_back.low : held.low;
    out_read.high = back_valid[0] ? read_back.high : held.high;
    out_read.symbol = back_valid[1] ? read_back.symbol : held.symbol;
    out_read.prb = back_valid[2] ? read_back.prb : held.prb;
    out_read.word = back_valid[2] ? read_back.word : held.word;
    out_high = !(back_valid[3] && read_back.low);
  end

  // describe the outgoing RE
  logic [8:0]  out_addr;
  logic [3:0]  out_carrier;
  logic        out_dmrs_symbol;
  logic        out_dmrs;
  logic [17:0] out_pair;
  logic        out_select;
  logic        out_shift;

  always_comb begin
    out_addr = 9'(out_read.symbol) * 9'd36 + 9'(out_read.prb) * 9'd6 + 9'(out_read.word);
    out_carrier = {out_read.word, out_high};
    out_dmrs_symbol = out_read.symbol == 4'd5 || out_read.symbol == 4'd6 || out_read.symbol == 4'd12 || out_read.symbol == 4'd13;
    out_dmrs = out_dmrs_symbol && (out_carrier == 4'd0 || out_carrier == 4'd1 || out_carrier == 4'd5 ||
                                   out_carrier == 4'd6 || out_carrier == 4'd10 || out_carrier == 4'd11);
    out_pair = '0;
    if (out_dmrs) begin
      out_pair[5'(out_read.prb) * 5'd3 + 5'(out_carrier / 4'd5)] = 1'b1;
    end

    // Shift the rotation store after the last RE of a symbol, and twice at
    // the end of a symbol pair, whose second symbol reads entry 1. A pair
    // ends with subcarriers 8 and 9 of its second symbol.
    out_select = 1'b0;
    out_shift = 1'b0;
    if (!out_read.pilot) begin
      if (out_read.symbol == 4'd6 || out_read.symbol == 4'd13) begin
        out_select = !(out_read.prb == 3'd5 && out_carrier == 4'd9);
        out_shift = out_read.prb == 3'd5 && (out_carrier == 4'd8 || out_carrier == 4'd9);
      end else if (out_read.symbol != 4'd5 && out_read.symbol != 4'd12) begin
        out_shift = out_read.prb == 3'd5 && out_carrier == 4'd11;
      end
    end
  end

  // broadcast the RE
  // Fields that each lane keeps in several copies go out in one copy per
  // two lanes. The pilot pass sends the lanes' read address ahead of its
  // REs, the data pass the address of each RE.
  logic command_select [2];

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        command_select[c] <= 1'b0;
      end
    end else if (engine_busy) begin
      for (int c = 0; c < 2; c++) begin
        command_select[c] <= state == SETTLE || state == PILOT;
      end
    end
  end

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_dmrs <= 1'b0;
      bc_pair <= '0;
      bc_re_i <= '0;
      bc_re_q <= '0;
      bc_addr <= '0;
      bc_read <= 1'b0;
      bc_rot_shift <= 1'b0;
      bc_symbol <= '0;
      bc_part <= '0;
      bc_prb <= '0;
      bc_carrier <= '0;
    end else if (engine_busy) begin
      bc_valid <= out_read.valid;
      bc_dmrs <= out_dmrs;
      bc_pair <= out_pair;
      bc_re_i <= out_re[11:0];
      bc_re_q <= out_re[23:12];
      bc_read <= eng_rd_en && read_issued.pilot;
      for (int b = 0; b < 9; b++) begin
        bc_addr[b] <= command_select[b / 5] ? eng_rd_addr[b] : out_addr[b];
      end
      bc_rot_shift <= out_shift;
      bc_symbol <= out_read.symbol;
      bc_part <= {out_read.symbol[3], out_read.symbol[3] ? out_read.symbol[0] : out_read.symbol[1]};
      bc_prb <= out_read.prb;
      bc_carrier <= out_carrier;
    end
  end

  // One pilot and high copy per lane, since each lane takes eight copies of
  // each (run 030's placed fanout report: a copy shared by two lanes drove
  // 18 functional pins), and one select copy per two lanes.
  localparam int BROADCAST_COPIES = (LANES + 1) / 2;

  logic pilot_copy [LANES];
  logic high_copy [LANES];
  logic select_copy [BROADCAST_COPIES];

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        pilot_copy[c] <= 1'b0;
        high_copy[c] <= 1'b0;
      end
      for (int c = 0; c < BROADCAST_COPIES; c++) begin
        select_copy[c] <= 1'b0;
      end
    end else if (engine_busy) begin
      for (int c = 0; c < LANES; c++) begin
        pilot_copy[c] <= out_read.pilot;
        high_copy[c] <= out_high;
      end
      for (int c = 0; c < BROADCAST_COPIES; c++) begin
        select_copy[c] <= out_select;
      end
    end
  end

  // copy the valid bit, three for the correlator and two for the detector
  // The lanes take bc_valid itself.
  logic valid_copy [5];

  (* keep *)
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        valid_copy[c] <= 1'b0;
      end
    end else if (engine_busy) begin
      for (int c = 0; c < 5; c++) begin
        valid_copy[c] <= out_read.valid;
      end
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_valid_copy
    assign bc_valid_copy[c] = valid_copy[c];
  end

  for (genvar c = 0; c < LANES; c++) begin : g_broadcast_copy
    assign bc_pilot[c] = pilot_copy[c];
    assign bc_high[c] = high_copy[c];
  end

  for (genvar c = 0; c < BROADCAST_COPIES; c++) begin : g_select_copy
    assign bc_rot_select[c] = select_copy[c];
  end

endmodule
