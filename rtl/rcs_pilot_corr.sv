// Pilot correlator and correction
module rcs_pilot_corr
  import rcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // RE broadcast
  input  logic                    bc_valid,
  input  logic                    bc_valid_copy,
  input  logic                    bc_valid_field,
  input  logic                    bc_pilot,
  input  logic [3:0]              bc_symbol,
  input  logic [2:0]              bc_prb,
  input  logic [3:0]              bc_carrier,

  // lane settings
  input  logic [LANES-1:0]        lane_run,
  input  logic [LANES-1:0]        lane_first,
  input  logic [LANES-1:0]        lane_group_a,
  input  logic [LANES-1:0]        lane_group_b,
  input  logic [LANES-1:0][5:0]   lane_prb_mask,
  input  logic [LANES-1:0][23:0]  lane_gate_thr,
  input  logic [2:0]              run_first_sym,

  // exact pilot products of the lanes
  input  logic [LANES-1:0][28:0]  product_i,
  input  logic [LANES-1:0][28:0]  product_q,

  // CORDIC
  output logic                    cordic_valid,
  output logic [CORDIC_ROTATE_COPIES-1:0] cordic_rotate,
  output logic signed [15:0]      cordic_x,
  output logic signed [15:0]      cordic_y,
  output logic [15:0]             cordic_angle,
  output logic [7:0]              cordic_tag,
  input  logic                    cordic_out_valid,
  input  logic [15:0]             cordic_out_angle,
  input  logic [7:0]              cordic_out_tag,

  // correction for the lanes
  output logic [LANES-1:0]        rotation_one,
  output logic [LANES-1:0]        rot_write,
  output logic                    corr_done
);

  localparam int SUM_W = 36;
  localparam int SHIFT_COPIES = 14;

  logic             gclk;
  logic             busy;
  logic [LANES-1:0] held_busy;

  // delay the broadcast to the lanes' products
  // A lane's product register holds an RE four cycles after its broadcast.
  logic       valid_at [4];
  logic       pilot_at [4];
  logic [3:0] symbol_at [4];
  logic [2:0] prb_at [4];
  logic [3:0] carrier_at [4];

  // Keep every original of a copied valid bit, as synthesis would merge it
  // into one of its copies and load that copy with both sets of sinks.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        valid_at[d] <= 1'b0;
      end
    end else begin
      valid_at[0] <= bc_valid;
      for (int d = 1; d < 4; d++) begin
        valid_at[d] <= valid_at[d-1];
      end
    end
  end

  // copy the valid bits for the symbol and carrier fields
  // The original of each stage keeps the PRB field and loads the copies of
  // the next stage.
  logic symbol_valid_copy [3];
  logic carrier_valid_copy [3];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        symbol_valid_copy[d] <= 1'b0;
        carrier_valid_copy[d] <= 1'b0;
      end
    end else begin
      symbol_valid_copy[0] <= bc_valid;
      carrier_valid_copy[0] <= bc_valid;
      for (int d = 1; d < 3; d++) begin
        symbol_valid_copy[d] <= valid_at[d-1];
        carrier_valid_copy[d] <= valid_at[d-1];
      end
    end
  end

  // The position fields have no reset. Each stage loads only behind a valid
  // bit, and every reader below is qualified by that bit. Stage 0 splits its
  // fields over three copies of the broadcast valid bit, since synthesis
  // can give each enabled bit two gate pins.
  always_ff @(posedge gclk) begin
    if (bc_valid) begin
      pilot_at[0] <= bc_pilot;
      prb_at[0] <= bc_prb;
    end
    if (bc_valid_copy) begin
      symbol_at[0] <= bc_symbol;
    end
    if (bc_valid_field) begin
      carrier_at[0] <= bc_carrier;
    end
    for (int d = 1; d < 4; d++) begin
      if (symbol_valid_copy[d-1]) begin
        pilot_at[d] <= pilot_at[d-1];
        symbol_at[d] <= symbol_at[d-1];
      end
      if (valid_at[d-1]) begin
        prb_at[d] <= prb_at[d-1];
      end
      if (carrier_valid_copy[d-1]) begin
        carrier_at[d] <= carrier_at[d-1];
      end
    end
  end

  // decode the position of the product
  // The sum controls are decoded a cycle ahead and held per lane with the
  // valid bit, so that each reaches its lane's 72 bits through one gate.
  logic ahead_product;
  logic ahead_slot;
  logic ahead_restart;
  logic pilot_product;
  logic pass_last;

  always_comb begin
    ahead_product = pilot_at[2] && carrier_at[2] == 4'd0 && prb_at[2] == 3'd0;
    ahead_slot = ahead_product && symbol_at[2] == 4'd12;
    ahead_restart = ahead_slot || (ahead_product && symbol_at[2] == 4'd5);
    pilot_product = valid_at[3] && pilot_at[3];
    pass_last = pilot_product && symbol_at[3] == 4'd13 && prb_at[3] == 3'd5 && carrier_at[3] == 4'd11;
  end

  // sum the products per slot
  // The running sum restarts at the first pilot of each slot, where the
  // slot 0 sum is kept aside. A product that does not count adds zero.
  logic signed [SUM_W-1:0] sum_i [LANES];
  logic signed [SUM_W-1:0] sum_q [LANES];
  logic signed [SUM_W-1:0] slot0_i [LANES];
  logic signed [SUM_W-1:0] slot0_q [LANES];
  logic [23:0]             gate_thr [LANES];
  logic                    ahead_group_a;
  logic                    ahead_group_b;
  logic [5:0]              ahead_prb;

  // decode the PRB once for the four masks
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      ahead_prb[p] = prb_at[2] == 3'(p);
    end
  end

  assign ahead_group_a = carrier_at[2] == 4'd1 || carrier_at[2] == 4'd6 || carrier_at[2] == 4'd11;
  assign ahead_group_b = carrier_at[2] == 4'd0 || carrier_at[2] == 4'd5 || carrier_at[2] == 4'd10;

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic                    ahead_counts;
    logic                    held_counts;
    logic                    held_slot;
    logic                    held_restart;
    logic                    held_valid;
    logic                    valid_copy;
    logic                    counts;
    logic                    restart;
    logic                    slot_first;
    logic [5:0]              mask;
    logic signed [SUM_W-1:0] term_i;
    logic signed [SUM_W-1:0] term_q;

    assign mask = lane_prb_mask[l];
    assign ahead_counts = pilot_at[2] && (mask & ahead_prb) != '0 &&
                          ((ahead_group_a && lane_group_a[l]) || (ahead_group_b && lane_group_b[l]));

    // copy the valid bit of stage 2 for the lane
    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= valid_at[1];
      end
    end

    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        held_counts <= 1'b0;
        held_slot <= 1'b0;
        held_restart <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        held_valid <= valid_copy;
        if (valid_copy) begin
          held_counts <= ahead_counts;
          held_slot <= ahead_slot;
          held_restart <= ahead_restart;
        end
      end
    end

    assign held_busy[l] = held_valid || valid_copy;
    assign counts = held_valid && held_counts;
    assign slot_first = held_valid && held_slot;
    assign restart = held_valid && held_restart;
    assign term_i = counts ? SUM_W'(signed'(product_i[l])) : '0;
    assign term_q = counts ? SUM_W'(signed'(product_q[l])) : '0;
    assign gate_thr[l] = lane_gate_thr[l];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[l] <= '0;
        sum_q[l] <= '0;
        slot0_i[l] <= '0;
        slot0_q[l] <= '0;
      end else begin
        sum_i[l] <= (restart ? '0 : sum_i[l]) + term_i;
        sum_q[l] <= (restart ? '0 : sum_q[l]) + term_q;
        if (slot_first) begin
          slot0_i[l] <= sum_i[l];
          slot0_q[l] <= sum_q[l];
        end
      end
    end
  end

  // step the correction
  // Keep the phase in binary, so that every wide select below is a decode
  // of it and not one register bit.
  typedef enum logic [2:0] {
    WAIT,
    SWEEP,
    GATHER,
    SETUP,
    ROTATE,
    DRAIN
  } phase_t;

  (* fsm_encoding = "none" *)
  phase_t            phase;
  logic [LANE_W-1:0] lane_index;
  logic [LANE_W-1:0] lane_index_next;
  logic              lane_final;
  logic [1:0]        which;
  logic [1:0]        which_next;
  logic [1:0]        which_copy;
  logic [1:0]        which_step_copy;
  logic [3:0]        step;
  logic              rotating;
  logic              rotating_tag;
  logic              rotating_next;
  logic              rotating_phase_copy;

  localparam int ANGLE_SLICES = 3;

  logic rotating_angle_copy [ANGLE_SLICES];

  // pick the vectors: slot 0 sum, slot 1 sum, then both
  // The sum of both slots adds the two registered vectors before it, so
  // that no adder follows the wide lane select.
  logic [LANES-1:0]        lane_hot;
  logic signed [SUM_W-1:0] pick0_i;
  logic signed [SUM_W-1:0] pick0_q;
  logic signed [SUM_W-1:0] pick1_i;
  logic signed [SUM_W-1:0] pick1_q;
  logic [23:0]             pick_thr;
  logic                    pick_enable;

  // Copy the lane number, one copy per group of the 200 bits it selects.
  logic [LANE_W-1:0] lane_copy [4];
  logic [LANES-1:0]  lane_hot_copy [4];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        lane_copy[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        lane_copy[c] <= lane_index_next;
      end
    end
  end

  always_comb begin
    pick0_i = '0;
    pick0_q = '0;
    pick1_i = '0;
    pick1_q = '0;
    pick_thr = '0;
    pick_enable = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 4; c++) begin
        lane_hot_copy[c][l] = lane_copy[c] == LANE_W'(l);
      end
      lane_hot[l] = lane_hot_copy[3][l];
      pick0_i = pick0_i | (lane_hot_copy[0][l] ? slot0_i[l] : '0);
      pick0_q = pick0_q | (lane_hot_copy[0][l] ? slot0_q[l] : '0);
      pick1_i = pick1_i | (lane_hot_copy[1][l] ? sum_i[l] : '0);
      pick1_q = pick1_q | (lane_hot_copy[1][l] ? sum_q[l] : '0);
      pick_thr = pick_thr | (lane_hot_copy[2][l] ? gate_thr[l] : '0);
      pick_enable = pick_enable | (lane_hot_copy[2][l] && lane_run[l] && !lane_first[l]);
    end
  end

  // sweep stage 1: register the vector, its sign in copies
  localparam int SIGN_COPIES = 6;

  logic                    vector_valid;
  logic                    vector_enable;
  logic [LANE_W-1:0]       vector_lane;
  logic [1:0]              vector_which;
  logic signed [SUM_W-1:0] vector_i;
  logic signed [SUM_W-1:0] vector_q;
  logic signed [SUM_W-1:0] norm_i;
  logic signed [SUM_W-1:0] norm_q;
  logic [SUM_W-1:0]        vector_gate;
  logic                    sign_i [SIGN_COPIES];
  logic                    sign_q [SIGN_COPIES];
  logic signed [SUM_W-1:0] next_i;
  logic signed [SUM_W-1:0] next_q;

  always_comb begin
    if (phase == SWEEP && which_copy == 2'd2) begin
      next_i = norm_i + vector_i;
      next_q = norm_q + vector_q;
    end else if (which_copy == 2'd0) begin
      next_i = pick0_i;
      next_q = pick0_q;
    end else begin
      next_i = pick1_i;
      next_q = pick1_q;
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= phase == SWEEP;
    end
  end

  // The vector stage has no reset and loads only in the sweep.
  always_ff @(posedge gclk) begin
    if (phase == SWEEP) begin
      vector_enable <= pick_enable;
      vector_lane <= lane_index;
      vector_which <= which;
      vector_i <= next_i;
      vector_q <= next_q;
      vector_gate <= SUM_W'(pick_thr) << 12;
    end
  end

  // Keep the reset on every copy register below, as synthesis drops the
  // keep of copies without one and merges them.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SIGN_COPIES; c++) begin
        sign_i[c] <= 1'b0;
        sign_q[c] <= 1'b0;
      end
    end else if (phase == SWEEP) begin
      for (int c = 0; c < SIGN_COPIES; c++) begin
        sign_i[c] <= next_i[SUM_W-1];
        sign_q[c] <= next_q[SUM_W-1];
      end
    end
  end

  // sweep stage 2: test the gate and find the exponent
  // The exponent is the number of significant bits beyond 16 of the wider
  // component. Bit b of the mark is set where bits b and b+1 differ.
  logic [SUM_W-1:0] flipped_i;
  logic [SUM_W-1:0] flipped_q;
  logic [SUM_W:0]   magnitude;
  logic [SUM_W-2:0] mark;
  logic [4:0]       exponent;

  always_comb begin
    for (int b = 0; b < SUM_W; b++) begin
      flipped_i[b] = vector_i[b] ^ sign_i[b * SIGN_COPIES / SUM_W];
      flipped_q[b] = vector_q[b] ^ sign_q[b * SIGN_COPIES / SUM_W];
    end
    magnitude = (SUM_W+1)'(flipped_i) + (SUM_W+1)'(flipped_q) + (SUM_W+1)'(sign_i[0]) + (SUM_W+1)'(sign_q[0]);
    mark = (vector_i[SUM_W-2:0] ^ vector_i[SUM_W-1:1]) | (vector_q[SUM_W-2:0] ^ vector_q[SUM_W-1:1]);
    exponent = '0;
    for (int b = 15; b < SUM_W - 1; b++) begin
      if (mark[b]) begin
        exponent = 5'(b - 14);
      end
    end
  end

  logic                    norm_valid;
  logic                    norm_enable;
  logic [LANE_W-1:0]       norm_lane;
  logic [1:0]              norm_which;
  logic                    norm_low;
  logic [4:0]              norm_exponent [SHIFT_COPIES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= vector_valid;
    end
  end

  // copy the valid bit for the normalize stage
  // One copy loads the small fields, one each slice of the two vector
  // components and one each exponent copy.
  localparam int NORM_SLICES = 6;

  logic vector_valid_field_copy;
  logic vector_valid_copy [2][NORM_SLICES];
  logic vector_valid_shift_copy [SHIFT_COPIES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid_field_copy <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < NORM_SLICES; c++) begin
          vector_valid_copy[k][c] <= 1'b0;
        end
      end
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        vector_valid_shift_copy[c] <= 1'b0;
      end
    end else begin
      vector_valid_field_copy <= phase == SWEEP;
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < NORM_SLICES; c++) begin
          vector_valid_copy[k][c] <= phase == SWEEP;
        end
      end
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        vector_valid_shift_copy[c] <= phase == SWEEP;
      end
    end
  end

  // The normalize stage has no reset and loads only behind a valid vector.
  // Its vector also serves the sweep as the slot 0 sum.
  always_ff @(posedge gclk) begin
    if (vector_valid_field_copy) begin
      norm_enable <= vector_enable;
      norm_lane <= vector_lane;
      norm_which <= vector_which;
      norm_low <= magnitude < (SUM_W+1)'(vector_gate);
    end
    for (int b = 0; b < SUM_W; b++) begin
      if (vector_valid_copy[0][b * NORM_SLICES / SUM_W]) begin
        norm_i[b] <= vector_i[b];
      end
      if (vector_valid_copy[1][b * NORM_SLICES / SUM_W]) begin
        norm_q[b] <= vector_q[b];
      end
    end
  end

  // Copy the exponent, whose bits select up to 62 shifter bits each.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        norm_exponent[c] <= '0;
      end
    end else begin
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        if (vector_valid_shift_copy[c]) begin
          norm_exponent[c] <= exponent;
        end
      end
    end
  end

  // sweep stage 3: shift to 16 bits
  // Take the largest step first, and keep at each level only the bits that
  // later levels can still bring down to the low 16.
  logic [SUM_W-1:0] shifted [2];

  always_comb begin
    shifted[0] = norm_i;
    shifted[1] = norm_q;
    for (int k = 0; k < 2; k++) begin
      for (int level = 4; level >= 0; level--) begin
        for (int b = 0; b < SUM_W - 1; b++) begin
          if (b < 15 + (1 << level) && norm_exponent[(k * (15 + (1 << level)) + b) * SHIFT_COPIES / (2 * (15 + (1 << level)))][level]) begin
            shifted[k][b] = (b + (1 << level) < SUM_W) ? shifted[k][b + (1 << level)] : shifted[k][SUM_W-1];
          end
        end
      end
    end
  end

  // store the gate flags and CORDIC results per lane
  // The tag carries the lane in bits 6:4, a vector's index in bits 1:0 and
  // a rotation's step in bits 3:0.
  logic [2:0]  low [LANES];
  logic [15:0] angle [LANES][3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        low[l] <= '0;
        for (int w = 0; w < 3; w++) begin
          angle[l][w] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 3; w++) begin
          if (norm_valid && norm_lane == LANE_W'(l) && norm_which == 2'(w)) begin
            low[l][w] <= norm_low;
          end
          if (cordic_out_valid && !cordic_out_tag[7] && cordic_out_tag[6:4] == 3'(l) && cordic_out_tag[1:0] == 2'(w)) begin
            angle[l][w] <= cordic_out_angle;
          end
        end
      end
    end
  end

  // decide the correction
  // One: repetition 1, or the sum of both slots below the gate. Phase only:
  // either slot below the gate. Otherwise phase and frequency.
  logic [LANES-1:0] phase_only;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rotation_one[l] = !lane_run[l] || lane_first[l] || low[l][2];
      phase_only[l] = low[l][0] || low[l][1];
    end
  end

  // work out one lane's phases over four setup cycles
  // A phase-only lane enters with th0 = vec(C0 + C1) and d = 0, others with
  // the slot-to-slot step d, of which h = rne(d*4681, 16) is d/14. The step
  // is biased by 32768 for the constant multiply, so that its sign bit
  // feeds no sign extension.
  localparam logic [29:0] BIAS_PRODUCT = 30'(32768 * 4681);
  localparam int STEP_COPIES = 8;
  localparam int FIRST_SLICES = 3;

  logic [15:0]        pick_th0;
  logic [15:0]        pick_th1;
  logic [15:0]        pick_both;
  logic               pick_phase_only;
  logic [15:0]        setup_th0;
  logic [15:0]        biased;
  logic signed [29:0] scaled;
  logic signed [29:0] scaled_q;
  logic signed [15:0] rounded;
  logic signed [15:0] per_symbol;
  logic signed [15:0] offset;
  logic [15:0]        phi_start;
  logic [15:0]        phi_next;
  logic [15:0]        step_next;
  logic [15:0]        first_terms [3];
  logic               first_copy [3][FIRST_SLICES];
  logic [15:0]        phi;
  logic [15:0]        phi_step;
  logic               phi_load [STEP_COPIES];

  always_comb begin
    pick_th0 = '0;
    pick_th1 = '0;
    pick_both = '0;
    pick_phase_only = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      pick_th0 = pick_th0 | (lane_hot[l] ? angle[l][0] : '0);
      pick_th1 = pick_th1 | (lane_hot[l] ? angle[l][1] : '0);
      pick_both = pick_both | (lane_hot[l] ? angle[l][2] : '0);
      pick_phase_only = pick_phase_only | (lane_hot[l] && phase_only[l]);
    end

    scaled = signed'(30'(biased) * 30'd4681 - BIAS_PRODUCT);
    rounded = 16'(scaled_q >>> 16);
    if (scaled_q[15] && (scaled_q[14:0] != '0 || scaled_q[16])) begin
      rounded = rounded + 16'sd1;
    end

    // h*(2*first_sym - 11), each bit of first_sym adding a shifted h
    offset = -(per_symbol * 16'sd11);
    for (int j = 0; j < 3; j++) begin
      for (int b = 0; b < 16; b++) begin
        first_terms[j][b] = first_copy[j][b * FIRST_SLICES / 16] & step_next[(b >= j) ? b - j : 0] & (b >= j);
      end
      offset = offset + signed'(first_terms[j]);
    end
  end

  // Follow the lane under setup on every setup cycle. The setup registers
  // have no reset, as the last setup cycle reads only what the ones before
  // it loaded.
  always_ff @(posedge gclk) begin
    if (phase == SETUP) begin
      if (pick_phase_only) begin
        setup_th0 <= pick_both;
        biased <= 16'h8000;
      end else begin
        setup_th0 <= pick_th0;
        biased <= (pick_th1 - pick_th0) ^ 16'h8000;
      end
      scaled_q <= scaled;
      per_symbol <= rounded;
    end
  end

  // Copy each bit of the first symbol, one copy per slice of its term.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < FIRST_SLICES; c++) begin
          first_copy[j][c] <= 1'b0;
        end
      end
    end else if (phase == SETUP) begin
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < FIRST_SLICES; c++) begin
          first_copy[j][c] <= run_first_sym[j];
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < STEP_COPIES; c++) begin
        phi_load[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < STEP_COPIES; c++) begin
        phi_load[c] <= phase == SETUP && step == 4'd2;
      end
    end
  end

  assign phi_start = setup_th0 + 16'(offset);
  assign phi_next = phi + phi_step;
  assign step_next = 16'(per_symbol) << 1;

  // Advance the phase only while rotating. It has no reset, as every
  // rotation follows its load in the last setup cycle.
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 16; b++) begin
      if (phi_load[b / 4]) begin
        phi[b] <= phi_start[b];
      end else if (rotating_phase_copy) begin
        phi[b] <= phi_next[b];
      end
      if (phi_load[4 + b / 4]) begin
        phi_step[b] <= step_next[b];
      end
    end
  end

  // advance the lane
  // A lane ends after its third vector, after a setup that finds no
  // correction, and after its fourteenth rotation. The count wraps after
  // the last lane, so that the setups start again at lane 0.
  assign lane_final = lane_index == LANE_W'(LANES - 1);

  always_comb begin
    lane_index_next = lane_index;
    if (phase == WAIT) begin
      lane_index_next = '0;
    end else if ((phase == SWEEP && which_step_copy == 2'd2) ||
                 (phase == SETUP && step == 4'd0 && rotation_one[lane_index]) ||
                 (phase == ROTATE && step == 4'd13)) begin
      lane_index_next = lane_final ? '0 : lane_index + 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= '0;
    end else begin
      lane_index <= lane_index_next;
    end
  end

  // step the vector index
  // A copy of the index selects the next vector, whose decode reaches every
  // bit of both components, and another ends the sweep of a lane: run 029's
  // routed which[0] drove 15 functional pins.
  always_comb begin
    which_next = which;
    if (phase == WAIT || (phase == SWEEP && which == 2'd2)) begin
      which_next = '0;
    end else if (phase == SWEEP) begin
      which_next = which + 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      which <= '0;
      which_copy <= '0;
      which_step_copy <= '0;
    end else begin
      which <= which_next;
      which_copy <= which_next;
      which_step_copy <= which_next;
    end
  end

  // sweep, set up and rotate
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= WAIT;
      step <= '0;
      corr_done <= 1'b0;
    end else begin
      corr_done <= 1'b0;
      case (phase)
        WAIT: begin
          step <= '0;
          if (pass_last) begin
            phase <= SWEEP;
          end
        end

        // issue three vectors per lane, one per cycle
        SWEEP: begin
          if (which_step_copy == 2'd2 && lane_final) begin
            phase <= GATHER;
          end
        end

        // wait for the last vectoring result
        GATHER: begin
          step <= step + 4'd1;
          if (step == 4'(CORDIC_LATENCY + 2)) begin
            phase <= SETUP;
            step <= '0;
          end
        end

        // A lane without correction gets no rotations. Its factor is one.
        SETUP: begin
          step <= step + 4'd1;
          if (step == 4'd0 && rotation_one[lane_index]) begin
            step <= '0;
            if (lane_final) begin
              phase <= DRAIN;
            end
          end else if (step == 4'd3) begin
            step <= '0;
            phase <= ROTATE;
          end
        end

        // rotate fourteen symbols from first_sym on
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            step <= '0;
            if (lane_final) begin
              phase <= DRAIN;
            end else begin
              phase <= SETUP;
            end
          end
        end

        // wait for the last rotation to reach its lane
        DRAIN: begin
          step <= step + 4'd1;
          if (step == 4'(CORDIC_LATENCY + 1)) begin
            phase <= WAIT;
            corr_done <= 1'b1;
          end
        end

        default: begin
          phase <= WAIT;
        end
      endcase
    end
  end

  // request CORDIC operations
  // Track the rotation phase in registers of its own: one feeds the valid
  // bit and the flag copies, one selects the tag fields, one advances the
  // phase and one each slice of the angle loads the angle.
  assign rotating_next = (phase == SETUP && step == 4'd3) || (phase == ROTATE && step != 4'd13);

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      rotating_tag <= 1'b0;
      rotating_phase_copy <= 1'b0;
      for (int c = 0; c < ANGLE_SLICES; c++) begin
        rotating_angle_copy[c] <= 1'b0;
      end
    end else begin
      rotating <= rotating_next;
      rotating_tag <= rotating_next;
      rotating_phase_copy <= rotating_next;
      for (int c = 0; c < ANGLE_SLICES; c++) begin
        rotating_angle_copy[c] <= rotating_next;
      end
    end
  end

  // copy the valid bit for the vector operands, one copy per slice
  localparam int OPERAND_SLICES = 3;

  logic norm_valid_copy [2][OPERAND_SLICES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < OPERAND_SLICES; c++) begin
          norm_valid_copy[k][c] <= 1'b0;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < OPERAND_SLICES; c++) begin
          norm_valid_copy[k][c] <= vector_valid;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid <= 1'b0;
      cordic_tag <= '0;
    end else begin
      cordic_valid <= (norm_valid && norm_enable) || rotating;
      if (rotating_tag) begin
        cordic_tag <= {1'b1, 3'(lane_index), step};
      end else if (norm_valid) begin
        cordic_tag <= {1'b0, 3'(norm_lane), 2'b00, norm_which};
      end
    end
  end

  // The operands have no reset. The CORDIC reads the vector only in
  // vectoring and the angle only in rotation, each loaded with its request.
  logic [15:0] angle_next;

  assign angle_next = -phi;

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 16; b++) begin
      if (norm_valid_copy[0][b * OPERAND_SLICES / 16]) begin
        cordic_x[b] <= shifted[0][b];
      end
      if (norm_valid_copy[1][b * OPERAND_SLICES / 16]) begin
        cordic_y[b] <= shifted[1][b];
      end
      if (rotating_angle_copy[b * ANGLE_SLICES / 16]) begin
        cordic_angle[b] <= angle_next[b];
      end
    end
  end

  // Each copy of the operation flag has its own register, so that no copy
  // selects more than one slice of the CORDIC's first stage. The copies are
  // an unpacked array so that each is a register of its own, which synthesis
  // keeps; the bits of one packed vector would be merged.
  logic rotate_copy [CORDIC_ROTATE_COPIES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CORDIC_ROTATE_COPIES; c++) begin
        rotate_copy[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CORDIC_ROTATE_COPIES; c++) begin
        rotate_copy[c] <= rotating;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORDIC_ROTATE_COPIES; c++) begin
      cordic_rotate[c] = rotate_copy[c];
    end
  end

  // gate the clock
  // The gate stays open while a broadcast RE, a pending decode, a sweep, a
  // CORDIC request or result, or the done pulse is in flight. The lane
  // index, the step counters, the load flags and every register copy also
  // hold it open until they settle, so that no register changes behind a
  // closed gate from any state.
  always_comb begin
    busy = bc_valid || cordic_out_valid || held_busy != '0 || phase != WAIT || which != '0 ||
           which_copy != '0 || which_step_copy != '0 || step != '0 || lane_index != '0 || vector_valid || norm_valid ||
           rotating || rotating_tag || rotating_phase_copy || vector_valid_field_copy ||
           cordic_valid || corr_done || bc_valid_copy || bc_valid_field;
    for (int d = 0; d < 4; d++) begin
      busy = busy || valid_at[d];
    end
    for (int c = 0; c < 4; c++) begin
      busy = busy || lane_copy[c] != '0;
    end
    for (int c = 0; c < STEP_COPIES; c++) begin
      busy = busy || phi_load[c];
    end
    for (int c = 0; c < CORDIC_ROTATE_COPIES; c++) begin
      busy = busy || rotate_copy[c];
    end
    for (int d = 0; d < 3; d++) begin
      busy = busy || symbol_valid_copy[d] || carrier_valid_copy[d];
    end
    for (int c = 0; c < NORM_SLICES; c++) begin
      busy = busy || vector_valid_copy[0][c] || vector_valid_copy[1][c];
    end
    for (int c = 0; c < SHIFT_COPIES; c++) begin
      busy = busy || vector_valid_shift_copy[c];
    end
    for (int c = 0; c < OPERAND_SLICES; c++) begin
      busy = busy || norm_valid_copy[0][c] || norm_valid_copy[1][c];
    end
    for (int c = 0; c < ANGLE_SLICES; c++) begin
      busy = busy || rotating_angle_copy[c];
    end
  end

  rcs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // write the factors into the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rot_write[l] = cordic_out_valid && cordic_out_tag[7] && cordic_out_tag[6:4] == 3'(l);
    end
  end

endmodule
