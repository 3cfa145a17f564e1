// Pilot energy detector
module rcs_detector
  import rcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // RE broadcast
  input  logic                    bc_valid,
  input  logic                    bc_valid_copy,
  input  logic                    bc_pilot,
  input  logic [3:0]              bc_symbol,
  input  logic [2:0]              bc_prb,
  input  logic [3:0]              bc_carrier,

  // lane settings
  input  logic [LANES-1:0]        lane_run,
  input  logic [LANES-1:0]        lane_last,
  input  logic [LANES-1:0]        lane_group_a,
  input  logic [LANES-1:0]        lane_group_b,
  input  logic [LANES-1:0]        lane_cover,
  input  logic [LANES-1:0][5:0]   lane_prb_mask,
  input  logic [LANES-1:0][23:0]  lane_det_thr,
  input  logic [6:0]              run_nb_prb0,
  input  logic [2:0]              run_first_sym,

  // stored sums of the lanes
  input  logic [LANES-1:0][15:0]  sum_i,
  input  logic [LANES-1:0][15:0]  sum_q,

  // decisions
  output logic [LANES-1:0]        decision_valid,
  output logic [LANES-1:0]        decision_pass,
  output logic [LANES-1:0]        drain_req,
  output logic [2:0]              drain_first_sym,
  output logic                    det_done
);

  localparam int ACC_W = 19;
  localparam int SQUARE_W = 36;
  localparam int ENERGY_W = 42;

  // Each window cycle squares PAIRS item pairs. The eight cycles of a window
  // hold four lanes at one pair per cycle, so more lanes take two.
  localparam int PAIRS = (LANES + 3) / 4;
  localparam int SQUARERS = 2 * PAIRS;

  logic             gclk;
  logic             busy;
  logic [LANES-1:0] held_busy;

  // delay the broadcast to the lanes' sums
  // A lane's sum register holds an RE five cycles after its broadcast.
  logic       valid_at [5];
  logic       pilot_at [5];
  logic [3:0] symbol_at [5];
  logic [2:0] prb_at [5];
  logic [3:0] carrier_at [5];

  // Keep every original of a copied valid bit, as synthesis would merge it
  // into one of its copies and load that copy with both sets of sinks.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 5; d++) begin
        valid_at[d] <= 1'b0;
      end
    end else begin
      valid_at[0] <= bc_valid;
      for (int d = 1; d < 5; d++) begin
        valid_at[d] <= valid_at[d-1];
      end
    end
  end

  // copy the valid bits for the symbol and carrier fields
  // The original of each stage keeps the PRB field and loads the copies of
  // the next stage.
  logic symbol_valid_copy [4];
  logic carrier_valid_copy [4];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        symbol_valid_copy[d] <= 1'b0;
        carrier_valid_copy[d] <= 1'b0;
      end
    end else begin
      symbol_valid_copy[0] <= bc_valid;
      carrier_valid_copy[0] <= bc_valid;
      for (int d = 1; d < 4; d++) begin
        symbol_valid_copy[d] <= valid_at[d-1];
        carrier_valid_copy[d] <= valid_at[d-1];
      end
    end
  end

  // The position fields have no reset. Each stage loads only behind a valid
  // bit, and every reader below is qualified by that bit.
  always_ff @(posedge gclk) begin
    if (bc_valid) begin
      pilot_at[0] <= bc_pilot;
      symbol_at[0] <= bc_symbol;
    end
    if (bc_valid_copy) begin
      prb_at[0] <= bc_prb;
      carrier_at[0] <= bc_carrier;
    end
    for (int d = 1; d < 5; d++) begin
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

  // decode the position of the sum
  // The data pass sends symbols 5 and 6 (and 12 and 13) of one PRB as one
  // chunk, its eight words with DMRS first and subcarriers 2, 3, 8 and 9
  // last. The sums are squared during those last eight REs. The sum
  // controls are decoded a cycle ahead and held per lane with the valid
  // bit, so that each reaches its lane's 76 bits through one gate.
  logic ahead_pair;
  logic ahead_second;
  logic ahead_data;
  logic ahead_first;
  logic ahead_add_a;
  logic ahead_add_b;
  logic ahead_window;
  logic ahead_flip;
  logic second_symbol;
  logic [2:0] window_step;

  always_comb begin
    ahead_second = symbol_at[3] == 4'd6 || symbol_at[3] == 4'd13;
    ahead_pair = ahead_second || symbol_at[3] == 4'd5 || symbol_at[3] == 4'd12;
    ahead_data = !pilot_at[3] && ahead_pair;
    ahead_first = ahead_data && !ahead_second && carrier_at[3] == 4'd0;
    ahead_add_a = ahead_data && (carrier_at[3] == 4'd1 || carrier_at[3] == 4'd6 || carrier_at[3] == 4'd11);
    ahead_add_b = ahead_data && (carrier_at[3] == 4'd0 || carrier_at[3] == 4'd5 || carrier_at[3] == 4'd10);
    ahead_window = ahead_data && (carrier_at[3] == 4'd2 || carrier_at[3] == 4'd3 ||
                                  carrier_at[3] == 4'd8 || carrier_at[3] == 4'd9);

    // cover code sign of ports 108 and 110: (-1)**(i + m' + nb_prb0 + p)
    ahead_flip = ahead_second ^ (carrier_at[3] == 4'd5 || carrier_at[3] == 4'd6) ^ run_nb_prb0[0] ^ prb_at[3][0];
  end

  logic window_now;
  logic first_now;
  logic held_window_now;
  logic held_first_now;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held_window_now <= 1'b0;
      held_first_now <= 1'b0;
    end else if (valid_at[3]) begin
      held_window_now <= ahead_window;
      held_first_now <= ahead_first;
    end
  end

  always_comb begin
    window_now = valid_at[4] && held_window_now;
    first_now = valid_at[4] && held_first_now;
    second_symbol = symbol_at[4] == 4'd6 || symbol_at[4] == 4'd13;
    window_step = {second_symbol, carrier_at[4][3], carrier_at[4][0]};
  end

  // sum the current PRB and slot coherently
  // Items run lane by lane: A in-phase, A quadrature, B, B. In the window
  // the sums rotate down by PAIRS pairs per cycle, so that each reaches the
  // squarers as the first items of the ring. The ring is not back in order after
  // the window, which does not matter because the next PRB loads every item.
  logic signed [ACC_W-1:0] acc [LANES][4];
  logic [5:0]              prb_mask [LANES];
  logic [23:0]             det_thr [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic                    held_first;
    logic                    held_add_a;
    logic                    held_add_b;
    logic                    held_window;
    logic                    held_flip;
    logic                    held_valid;
    logic                    valid_copy;
    logic                    pair_first;
    logic                    add_a;
    logic                    add_b;
    logic                    window;
    logic                    flip;
    logic signed [ACC_W-1:0] value_i;
    logic signed [ACC_W-1:0] value_q;

    // copy the valid bit of stage 3 for the lane
    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= valid_at[2];
      end
    end

    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        held_first <= 1'b0;
        held_add_a <= 1'b0;
        held_add_b <= 1'b0;
        held_window <= 1'b0;
        held_flip <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        held_valid <= valid_copy;
        if (valid_copy) begin
          held_first <= ahead_first;
          held_add_a <= ahead_add_a;
          held_add_b <= ahead_add_b;
          held_window <= ahead_window;
          held_flip <= ahead_flip;
        end
      end
    end

    assign held_busy[l] = held_valid || valid_copy;

    assign pair_first = held_valid && held_first;
    assign add_a = held_valid && held_add_a;
    assign add_b = held_valid && held_add_b;
    assign window = held_valid && held_window;
    assign flip = held_valid && held_flip;

    assign prb_mask[l] = lane_prb_mask[l];
    assign det_thr[l] = lane_det_thr[l];

    always_comb begin
      if (lane_cover[l] && flip) begin
        value_i = -ACC_W'(signed'(sum_i[l]));
        value_q = -ACC_W'(signed'(sum_q[l]));
      end else begin
        value_i = ACC_W'(signed'(sum_i[l]));
        value_q = ACC_W'(signed'(sum_q[l]));
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          acc[l][k] <= '0;
        end
      end else begin
        if (pair_first) begin
          acc[l][0] <= '0;
          acc[l][1] <= '0;
          acc[l][2] <= value_i;
          acc[l][3] <= value_q;
        end else if (add_a) begin
          acc[l][0] <= acc[l][0] + value_i;
          acc[l][1] <= acc[l][1] + value_q;
        end else if (add_b) begin
          acc[l][2] <= acc[l][2] + value_i;
          acc[l][3] <= acc[l][3] + value_q;
        end else if (window) begin
          for (int k = 0; k < 4; k++) begin
            acc[l][k] <= acc[((4 * l + k + SQUARERS) / 4) % LANES][(k + SQUARERS) % 4];
          end
        end
      end
    end
  end

  // count only deciding lanes, their CDM groups and their PRBs
  // Pair p of window cycle c is pair c*PAIRS + p of the ring, that is group
  // A or B of lane (c*PAIRS + p)/2. A lane ends with its group B pair, and
  // cycles past the last lane count nothing.
  logic [PAIRS-1:0] pair_counts;
  logic             lane_end_now;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_counts[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < 2; g++) begin
          if (32'(window_step) * PAIRS + p == 2 * l + g) begin
            pair_counts[p] = lane_run[l] && lane_last[l] && prb_mask[l][prb_at[4]] &&
                             (g == 1 ? lane_group_b[l] : lane_group_a[l]);
          end
        end
      end
    end
    lane_end_now = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (32'(window_step) * PAIRS + PAIRS - 1 == 2 * l + 1) begin
        lane_end_now = 1'b1;
      end
    end
  end

  // register the squarer inputs
  // Each squarer takes its item in two copies, which split the load of the
  // sign, and bit 0 in two more, which select the cross products of bit 0.
  // A pair that does not count enters as zero.
  logic signed [ACC_W-1:0] square_in [SQUARERS][2];
  logic                    square_low [SQUARERS][2];
  logic                    in_valid;
  logic                    in_lane_end;
  logic                    in_final;
  logic                    in_clear;

  // Keep the reset on the squarer inputs, as synthesis drops the keep of
  // copies without one and merges them.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int c = 0; c < 2; c++) begin
          square_in[s][c] <= '0;
          square_low[s][c] <= 1'b0;
        end
      end
    end else if (window_now) begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int c = 0; c < 2; c++) begin
          square_in[s][c] <= pair_counts[s / 2] ? acc[s / 4][s % 4] : '0;
          square_low[s][c] <= pair_counts[s / 2] && acc[s / 4][s % 4][0];
        end
      end
    end
  end

  // copy the valid bit, one copy per slice of a square register
  // The carries below bit CARRY_LOW are always zero and synthesis removes
  // their registers, so the carry slices start there.
  localparam int SUM_SLICES = 6;
  localparam int CARRY_SLICES = 5;
  localparam int CARRY_LOW = 8;

  logic in_valid_sum_copy [SQUARERS][SUM_SLICES];
  logic in_valid_carry_copy [SQUARERS][CARRY_SLICES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int c = 0; c < SUM_SLICES; c++) begin
          in_valid_sum_copy[s][c] <= 1'b0;
        end
        for (int c = 0; c < CARRY_SLICES; c++) begin
          in_valid_carry_copy[s][c] <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int c = 0; c < SUM_SLICES; c++) begin
          in_valid_sum_copy[s][c] <= window_now;
        end
        for (int c = 0; c < CARRY_SLICES; c++) begin
          in_valid_carry_copy[s][c] <= window_now;
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_lane_end <= 1'b0;
      in_final <= 1'b0;
      in_clear <= 1'b0;
    end else begin
      in_valid <= window_now;
      in_lane_end <= window_now && lane_end_now;
      in_final <= window_now && symbol_at[4] == 4'd13 && prb_at[4] == 3'd5 && window_step == 3'd7;
      in_clear <= first_now && symbol_at[4] == 4'd5 && prb_at[4] == 3'd0;
    end
  end

  // compress three rows to two
  function automatic logic [2*SQUARE_W-1:0] compress(input logic [SQUARE_W-1:0] a,
                                                      input logic [SQUARE_W-1:0] b,
                                                      input logic [SQUARE_W-1:0] c);
    logic [SQUARE_W-1:0] sum;
    logic [SQUARE_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // squarer stage 1: sum the partial products in carry-save form
  // x*x is the diagonal x[i]*4**i plus each cross product x[i]*x[j], i < j,
  // once at twice its weight.
  logic [SQUARE_W-1:0] tree_sum [SQUARERS];
  logic [SQUARE_W-1:0] tree_carry [SQUARERS];

  for (genvar s = 0; s < SQUARERS; s++) begin : g_square
    logic [17:0]         magnitude;
    logic [SQUARE_W-1:0] rows [19];
    logic [SQUARE_W-1:0] level1 [13];
    logic [SQUARE_W-1:0] level2 [9];
    logic [SQUARE_W-1:0] level3 [6];
    logic [SQUARE_W-1:0] level4 [4];
    logic [SQUARE_W-1:0] level5 [3];

    always_comb begin
      for (int b = 0; b < 18; b++) begin
        magnitude[b] = square_in[s][b / 9][b] ^ square_in[s][b / 9][ACC_W-1];
      end
      magnitude = magnitude + 18'(square_in[s][0][ACC_W-1]);

      rows[0] = '0;
      for (int i = 0; i < 18; i++) begin
        rows[0][2*i] = magnitude[i];
      end
      rows[1] = square_low[s][0] ? (SQUARE_W'(magnitude[9:1]) << 2) : '0;
      rows[2] = square_low[s][1] ? (SQUARE_W'(magnitude[17:10]) << 11) : '0;
      for (int i = 1; i < 17; i++) begin
        rows[i+2] = magnitude[i] ? (SQUARE_W'(magnitude >> (i + 1)) << (2 * i + 2)) : '0;
      end

      for (int g = 0; g < 6; g++) begin
        {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end
      level1[12] = rows[18];
      for (int g = 0; g < 4; g++) begin
        {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end
      level2[8] = level1[12];
      for (int g = 0; g < 3; g++) begin
        {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
      end
      {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      {tree_carry[s], tree_sum[s]} = compress(level5[0], level5[1], level5[2]);
    end
  end

  logic [SQUARE_W-1:0] square_sum [SQUARERS];
  logic [SQUARE_W-1:0] square_carry [SQUARERS];
  logic                tree_valid;
  logic                tree_lane_end;
  logic                tree_final;
  logic                tree_clear;

  // Each square loads only behind its stage's valid bit. The squares keep
  // their reset, because without one synthesis reads the unpacked arrays as
  // memories and the netlist's registers no longer match the RTL's by name.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SQUARERS; s++) begin
        square_sum[s] <= '0;
        square_carry[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SQUARERS; s++) begin
        for (int b = 0; b < SQUARE_W; b++) begin
          if (in_valid_sum_copy[s][b * SUM_SLICES / SQUARE_W]) begin
            square_sum[s][b] <= tree_sum[s][b];
          end
          if (in_valid_carry_copy[s][b < CARRY_LOW ? 0 : (b - CARRY_LOW) * CARRY_SLICES / (SQUARE_W - CARRY_LOW)]) begin
            square_carry[s][b] <= tree_carry[s][b];
          end
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_lane_end <= 1'b0;
      tree_final <= 1'b0;
      tree_clear <= 1'b0;
    end else begin
      tree_valid <= in_valid;
      tree_lane_end <= in_lane_end;
      tree_final <= in_final;
      tree_clear <= in_clear;
    end
  end

  // squarer stage 2: add the squares of the cycle
  localparam int PAIR_W = SQUARE_W + SQUARERS / 2;

  logic [PAIR_W-1:0] pair_total;
  logic [PAIR_W-1:0] pair_energy;

  always_comb begin
    pair_total = '0;
    for (int s = 0; s < SQUARERS; s++) begin
      pair_total = pair_total + PAIR_W'(square_sum[s]) + PAIR_W'(square_carry[s]);
    end
  end

  logic              pair_valid;
  logic              pair_lane_end;
  logic              pair_final;
  logic              pair_clear;

  // copy the valid bit, one copy per slice of the pair energy
  localparam int PAIR_SLICES = 7;

  logic tree_valid_copy [PAIR_SLICES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < PAIR_SLICES; c++) begin
        tree_valid_copy[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < PAIR_SLICES; c++) begin
        tree_valid_copy[c] <= in_valid;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_energy <= '0;
    end else begin
      for (int b = 0; b < PAIR_W; b++) begin
        if (tree_valid_copy[b * PAIR_SLICES / PAIR_W]) begin
          pair_energy[b] <= pair_total[b];
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_lane_end <= 1'b0;
      pair_final <= 1'b0;
      pair_clear <= 1'b0;
    end else begin
      pair_valid <= tree_valid;
      pair_lane_end <= tree_lane_end;
      pair_final <= tree_final;
      pair_clear <= tree_clear;
    end
  end

  // accumulate the pilot energy per lane
  // Entry 0 takes each lane's energies in turn, and the bank rotates after
  // each lane's second pair, so it is back in lane order after a window.
  logic [ENERGY_W-1:0] energy [LANES];
  logic [ENERGY_W-1:0] energy_next;
  logic                decide;

  assign energy_next = energy[0] + ENERGY_W'(pair_energy);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        energy[l] <= '0;
      end
      decide <= 1'b0;
    end else begin
      decide <= pair_valid && pair_final;
      if (pair_clear) begin
        for (int l = 0; l < LANES; l++) begin
          energy[l] <= '0;
        end
      end else if (pair_valid && pair_lane_end) begin
        for (int l = 0; l < LANES - 1; l++) begin
          energy[l] <= energy[l+1];
        end
        energy[LANES-1] <= energy_next;
      end else if (pair_valid) begin
        energy[0] <= energy_next;
      end
    end
  end

  // gate the clock
  // The gate stays open while a broadcast RE, a pending decode, a squarer
  // stage flag, the decision or a drain request is in flight. Every copy of
  // a valid bit also holds it open, so that no copy changes behind a closed
  // gate from any state.
  always_comb begin
    busy = bc_valid || bc_valid_copy || held_busy != '0 || in_valid || in_lane_end || in_final || in_clear ||
           tree_valid || tree_lane_end || tree_final || tree_clear || pair_valid ||
           pair_lane_end || pair_final || pair_clear || decide || det_done ||
           decision_valid != '0 || drain_req != '0;
    for (int d = 0; d < 5; d++) begin
      busy = busy || valid_at[d];
    end
    for (int d = 0; d < 4; d++) begin
      busy = busy || symbol_valid_copy[d] || carrier_valid_copy[d];
    end
    for (int s = 0; s < SQUARERS; s++) begin
      for (int c = 0; c < SUM_SLICES; c++) begin
        busy = busy || in_valid_sum_copy[s][c];
      end
      for (int c = 0; c < CARRY_SLICES; c++) begin
        busy = busy || in_valid_carry_copy[s][c];
      end
    end
    for (int c = 0; c < PAIR_SLICES; c++) begin
      busy = busy || tree_valid_copy[c];
    end
  end

  rcs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // decide
  // E >= DET_THR * 2**18 compares the top 24 bits of E with the threshold.
  // The drain's first symbol loads with the decision, as the egress reads it
  // only with a drain request.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= '0;
      decision_pass <= '0;
      drain_req <= '0;
      drain_first_sym <= '0;
      det_done <= 1'b0;
    end else begin
      det_done <= decide;
      if (decide) begin
        drain_first_sym <= run_first_sym;
      end
      for (int l = 0; l < LANES; l++) begin
        decision_valid[l] <= decide && lane_run[l] && lane_last[l];
        drain_req[l] <= decide && lane_run[l] && lane_last[l] && energy[l][ENERGY_W-1:18] >= det_thr[l];
        if (decide && lane_run[l] && lane_last[l]) begin
          decision_pass[l] <= energy[l][ENERGY_W-1:18] >= det_thr[l];
        end
      end
    end
  end

endmodule
