// Pilot correlator and correction
module rcs_pilot_corr
  import rcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // RE broadcast
  input  logic                    bc_valid,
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
  output logic                    cordic_rotate,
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
  localparam int SHIFT_COPIES = 8;

  // attributes of the RE whose products leave the lanes now
  // A lane's product register holds an RE four cycles after its broadcast.
  logic       valid_at [4];
  logic       pilot_at [4];
  logic [3:0] symbol_at [4];
  logic [2:0] prb_at [4];
  logic [3:0] carrier_at [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        valid_at[d] <= 1'b0;
        pilot_at[d] <= 1'b0;
        symbol_at[d] <= '0;
        prb_at[d] <= '0;
        carrier_at[d] <= '0;
      end
    end else begin
      valid_at[0] <= bc_valid;
      pilot_at[0] <= bc_pilot;
      symbol_at[0] <= bc_symbol;
      prb_at[0] <= bc_prb;
      carrier_at[0] <= bc_carrier;
      for (int d = 1; d < 4; d++) begin
        valid_at[d] <= valid_at[d-1];
        pilot_at[d] <= pilot_at[d-1];
        symbol_at[d] <= symbol_at[d-1];
        prb_at[d] <= prb_at[d-1];
        carrier_at[d] <= carrier_at[d-1];
      end
    end
  end

  // position of the product
  logic pilot_product;
  logic in_group_a;
  logic in_group_b;
  logic pass_first;
  logic slot_first;
  logic pass_last;

  always_comb begin
    pilot_product = valid_at[3] && pilot_at[3];
    in_group_a = carrier_at[3] == 4'd1 || carrier_at[3] == 4'd6 || carrier_at[3] == 4'd11;
    in_group_b = carrier_at[3] == 4'd0 || carrier_at[3] == 4'd5 || carrier_at[3] == 4'd10;
    pass_first = pilot_product && symbol_at[3] == 4'd5 && prb_at[3] == 3'd0 && carrier_at[3] == 4'd0;
    slot_first = pilot_product && symbol_at[3] == 4'd12 && prb_at[3] == 3'd0 && carrier_at[3] == 4'd0;
    pass_last = pilot_product && symbol_at[3] == 4'd13 && prb_at[3] == 3'd5 && carrier_at[3] == 4'd11;
  end

  // slot sums
  // The running sum restarts at the first pilot of each slot, and the slot
  // 0 sum is kept aside at that point.
  logic signed [SUM_W-1:0] sum_i [LANES];
  logic signed [SUM_W-1:0] sum_q [LANES];
  logic signed [SUM_W-1:0] slot0_i [LANES];
  logic signed [SUM_W-1:0] slot0_q [LANES];
  logic [23:0]             gate_thr [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic                    counts;
    logic [5:0]              mask;
    logic signed [SUM_W-1:0] term_i;
    logic signed [SUM_W-1:0] term_q;

    assign mask = lane_prb_mask[l];
    assign counts = pilot_product && mask[prb_at[3]] &&
                    ((in_group_a && lane_group_a[l]) || (in_group_b && lane_group_b[l]));
    assign term_i = counts ? SUM_W'(signed'(product_i[l])) : '0;
    assign term_q = counts ? SUM_W'(signed'(product_q[l])) : '0;
    assign gate_thr[l] = lane_gate_thr[l];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[l] <= '0;
        sum_q[l] <= '0;
        slot0_i[l] <= '0;
        slot0_q[l] <= '0;
      end else begin
        if (pass_first || slot_first) begin
          sum_i[l] <= term_i;
          sum_q[l] <= term_q;
        end else if (pilot_product) begin
          sum_i[l] <= sum_i[l] + term_i;
          sum_q[l] <= sum_q[l] + term_q;
        end
        if (slot_first) begin
          slot0_i[l] <= sum_i[l];
          slot0_q[l] <= sum_q[l];
        end
      end
    end
  end

  // correction sequence
  // The phase is kept in binary, so that every wide select below is a
  // decode of it and not one register bit.
  typedef enum logic [2:0] {
    WAIT,
    SWEEP,
    GATHER,
    SETUP,
    ROTATE,
    DRAIN
  } phase_t;

  (* fsm_encoding = "none" *)
  phase_t     phase;
  logic [1:0] lane_index;
  logic [1:0] lane_index_next;
  logic [1:0] which;
  logic [3:0] step;

  // vector of the sweep: slot 0 sum, slot 1 sum, or both
  logic [LANES-1:0]        lane_hot;
  logic signed [SUM_W-1:0] pick0_i;
  logic signed [SUM_W-1:0] pick0_q;
  logic signed [SUM_W-1:0] pick1_i;
  logic signed [SUM_W-1:0] pick1_q;
  logic                    use0;
  logic                    use1;
  logic [23:0]             pick_thr;
  logic                    pick_enable;

  // The lane number selects some 200 bits, so each group of them decodes
  // its own copy.
  logic [1:0]       lane_copy [4];
  logic [LANES-1:0] lane_hot_copy [4];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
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
        lane_hot_copy[c][l] = lane_copy[c] == 2'(l);
      end
      lane_hot[l] = lane_hot_copy[3][l];
      pick0_i = pick0_i | (lane_hot_copy[0][l] ? slot0_i[l] : '0);
      pick0_q = pick0_q | (lane_hot_copy[0][l] ? slot0_q[l] : '0);
      pick1_i = pick1_i | (lane_hot_copy[1][l] ? sum_i[l] : '0);
      pick1_q = pick1_q | (lane_hot_copy[1][l] ? sum_q[l] : '0);
      pick_thr = pick_thr | (lane_hot_copy[2][l] ? gate_thr[l] : '0);
      pick_enable = pick_enable | (lane_hot_copy[2][l] && lane_run[l] && !lane_first[l]);
    end
    use0 = phase == SWEEP && which != 2'd1;
    use1 = phase == SWEEP && which != 2'd0;
  end

  // sweep stage 1: vector, with its sign in copies for the magnitude
  localparam int SIGN_COPIES = 4;

  logic                    vector_valid;
  logic                    vector_enable;
  logic [1:0]              vector_lane;
  logic [1:0]              vector_which;
  logic signed [SUM_W-1:0] vector_i;
  logic signed [SUM_W-1:0] vector_q;
  logic [SUM_W-1:0]        vector_gate;
  logic                    sign_i [SIGN_COPIES];
  logic                    sign_q [SIGN_COPIES];
  logic signed [SUM_W-1:0] next_i;
  logic signed [SUM_W-1:0] next_q;

  assign next_i = (use0 ? pick0_i : '0) + (use1 ? pick1_i : '0);
  assign next_q = (use0 ? pick0_q : '0) + (use1 ? pick1_q : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_enable <= 1'b0;
      vector_lane <= '0;
      vector_which <= '0;
      vector_i <= '0;
      vector_q <= '0;
      vector_gate <= '0;
    end else begin
      vector_valid <= phase == SWEEP;
      vector_enable <= pick_enable;
      vector_lane <= lane_index;
      vector_which <= which;
      vector_i <= next_i;
      vector_q <= next_q;
      vector_gate <= SUM_W'(pick_thr) << 12;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SIGN_COPIES; c++) begin
        sign_i[c] <= 1'b0;
        sign_q[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < SIGN_COPIES; c++) begin
        sign_i[c] <= next_i[SUM_W-1];
        sign_q[c] <= next_q[SUM_W-1];
      end
    end
  end

  // sweep stage 2: gate test and normalization exponent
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
  logic [1:0]              norm_lane;
  logic [1:0]              norm_which;
  logic                    norm_low;
  logic signed [SUM_W-1:0] norm_i;
  logic signed [SUM_W-1:0] norm_q;
  logic [4:0]              norm_exponent [SHIFT_COPIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_enable <= 1'b0;
      norm_lane <= '0;
      norm_which <= '0;
      norm_low <= 1'b0;
      norm_i <= '0;
      norm_q <= '0;
    end else begin
      norm_valid <= vector_valid;
      norm_enable <= vector_enable;
      norm_lane <= vector_lane;
      norm_which <= vector_which;
      norm_low <= magnitude < (SUM_W+1)'(vector_gate);
      norm_i <= vector_i;
      norm_q <= vector_q;
    end
  end

  // Each exponent bit selects up to 62 shifter bits, so it is kept in
  // copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        norm_exponent[c] <= '0;
      end
    end else begin
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        norm_exponent[c] <= exponent;
      end
    end
  end

  // sweep stage 3: shift to 16 bits
  // Largest step first, each level keeping only the bits that later levels
  // can still bring down to the low 16.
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

  // gate flags and CORDIC results per lane
  logic [2:0]  low [LANES];
  logic [15:0] angle [LANES][3];

  always_ff @(posedge clk or negedge rst_n) begin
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
          if (norm_valid && norm_lane == 2'(l) && norm_which == 2'(w)) begin
            low[l][w] <= norm_low;
          end
          if (cordic_out_valid && !cordic_out_tag[7] && cordic_out_tag[6:5] == 2'(l) && cordic_out_tag[1:0] == 2'(w)) begin
            angle[l][w] <= cordic_out_angle;
          end
        end
      end
    end
  end

  // gate outcome
  // One: repetition 1, or the sum of both slots below the gate. Phase only:
  // either slot below the gate. Otherwise phase and frequency.
  logic [LANES-1:0] phase_only;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rotation_one[l] = !lane_run[l] || lane_first[l] || low[l][2];
      phase_only[l] = low[l][0] || low[l][1];
    end
  end

  // phase arithmetic of one lane, over four setup cycles
  // A phase-only lane enters with th0 = vec(C0 + C1) and d = 0. Otherwise d
  // is the slot-to-slot step, h = rne(d*4681, 16) is d/14 per symbol, and
  // the first rotation is for symbol first_sym. The step goes into the
  // constant multiply biased by 32768, so that its sign bit feeds no sign
  // extension.
  localparam logic [29:0] BIAS_PRODUCT = 30'(32768 * 4681);
  localparam int STEP_COPIES = 6;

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

    offset = per_symbol * (16'(run_first_sym) * 16'sd2 - 16'sd11);
  end

  // The setup registers follow the lane under setup on every cycle, and
  // only the rotation phase register needs a load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_th0 <= '0;
      biased <= '0;
      scaled_q <= '0;
    end else begin
      if (pick_phase_only) begin
        setup_th0 <= pick_both;
        biased <= 16'h8000;
      end else begin
        setup_th0 <= pick_th0;
        biased <= (pick_th1 - pick_th0) ^ 16'h8000;
      end
      scaled_q <= scaled;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      per_symbol <= '0;
      for (int c = 0; c < STEP_COPIES; c++) begin
        phi_load[c] <= 1'b0;
      end
    end else begin
      per_symbol <= rounded;
      for (int c = 0; c < STEP_COPIES; c++) begin
        phi_load[c] <= phase == SETUP && step == 4'd2;
      end
    end
  end

  logic [15:0] phi_start;
  logic [15:0] phi_next;
  logic [15:0] step_next;

  assign phi_start = setup_th0 + 16'(offset);
  assign phi_next = phi + phi_step;
  assign step_next = 16'(per_symbol) << 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
      phi_step <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (phi_load[b / 6]) begin
          phi[b] <= phi_start[b];
        end else begin
          phi[b] <= phi_next[b];
        end
        if (phi_load[3 + b / 6]) begin
          phi_step[b] <= step_next[b];
        end
      end
    end
  end

  // sequence control
  // The lane advances after its third vector, after its setup finds no
  // correction, and after its fourteenth rotation.
  always_comb begin
    lane_index_next = lane_index;
    if (phase == WAIT) begin
      lane_index_next = '0;
    end else if ((phase == SWEEP && which == 2'd2) ||
                 (phase == SETUP && step == 4'd0 && rotation_one[lane_index]) ||
                 (phase == ROTATE && step == 4'd13)) begin
      lane_index_next = lane_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= '0;
    end else begin
      lane_index <= lane_index_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= WAIT;
      which <= '0;
      step <= '0;
      corr_done <= 1'b0;
    end else begin
      corr_done <= 1'b0;
      case (phase)
        WAIT: begin
          which <= '0;
          step <= '0;
          if (pass_last) begin
            phase <= SWEEP;
          end
        end

        // three vectors per lane, one per cycle
        SWEEP: begin
          if (which == 2'd2) begin
            which <= '0;
            if (lane_index == 2'(LANES - 1)) begin
              phase <= GATHER;
            end
          end else begin
            which <= which + 2'd1;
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
            if (lane_index == 2'(LANES - 1)) begin
              phase <= DRAIN;
            end
          end else if (step == 4'd3) begin
            step <= '0;
            phase <= ROTATE;
          end
        end

        // fourteen rotations, symbols first_sym onward
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd13) begin
            step <= '0;
            if (lane_index == 2'(LANES - 1)) begin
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

  // CORDIC requests
  // The rotation phase is tracked in its own register, which selects the
  // request fields.
  logic rotating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
    end else begin
      rotating <= (phase == SETUP && step == 4'd3) || (phase == ROTATE && step != 4'd13);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid <= 1'b0;
      cordic_rotate <= 1'b0;
      cordic_x <= '0;
      cordic_y <= '0;
      cordic_angle <= '0;
      cordic_tag <= '0;
    end else begin
      cordic_valid <= (norm_valid && norm_enable) || rotating;
      cordic_rotate <= rotating;
      cordic_x <= shifted[0][15:0];
      cordic_y <= shifted[1][15:0];
      cordic_angle <= -phi;
      if (rotating) begin
        cordic_tag <= {1'b1, lane_index, 1'b0, step};
      end else begin
        cordic_tag <= {1'b0, norm_lane, 3'b000, norm_which};
      end
    end
  end

  // factors to the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rot_write[l] = cordic_out_valid && cordic_out_tag[7] && cordic_out_tag[6:5] == 2'(l);
    end
  end

endmodule
