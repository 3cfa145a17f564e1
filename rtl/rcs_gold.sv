// DMRS Gold sequence generator
module rcs_gold (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,
  input  logic [rcs_pkg::GOLD_START_COPIES-1:0] start_copy,
  input  logic [6:0]                         nb_prb0,
  input  logic [9:0]                         sfn,
  input  logic [3:0]                         sfi,
  input  rcs_pkg::hyp_t [rcs_pkg::LANES-1:0] hyp,
  output logic                               done,
  output logic [rcs_pkg::LANES-1:0][3:0][35:0] seq
);

  import rcs_pkg::*;

  // block start and identity of a lane, as sampled
  typedef struct packed {
    logic [3:0] block;
    logic [8:0] n_id;
  } key_t;

  key_t       key [LANES];
  key_t       current;
  logic [6:0] prb;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ALIGN,
    RUN
  } phase_t;

  logic              ready;
  phase_t            phase;
  logic [LANE_W-1:0] lane;
  logic [1:0]        part;
  logic [6:0]        count;
  logic [30:0]       x1;
  logic [30:0]       x2;

  // advance the registers by a number of steps, bit k of a state being x(n+k)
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

  // form c(n) to c(n+35) from the states at n
  function automatic logic [35:0] output_bits(input logic [30:0] state1, input logic [30:0] state2);
    logic [35:0] bits1;
    logic [35:0] bits2;
    bits1 = 36'(state1);
    bits2 = 36'(state2);
    for (int n = 31; n < 36; n++) begin
      bits1[n] = bits1[n-28] ^ bits1[n-31];
      bits2[n] = bits2[n-28] ^ bits2[n-29] ^ bits2[n-30] ^ bits2[n-31];
    end
    return bits1 ^ bits2;
  endfunction

  // form the masks of a 660-step advance, from one DMRS symbol's part to the next
  // Bit j of the advanced state is the parity of the state's bits in mask j.
  localparam int LEAP = 660;

  function automatic logic [31*31-1:0] leap_masks(input bit second);
    logic [31*(LEAP+31)-1:0] masks;
    for (int k = 0; k < 31; k++) begin
      masks[31*k +: 31] = 31'(1) << k;
    end
    for (int n = 31; n < LEAP + 31; n++) begin
      masks[31*n +: 31] = masks[31*(n-28) +: 31] ^ masks[31*(n-31) +: 31];
      if (second) begin
        masks[31*n +: 31] ^= masks[31*(n-29) +: 31] ^ masks[31*(n-30) +: 31];
      end
    end
    return masks[31*LEAP +: 31*31];
  endfunction

  localparam logic [31*31-1:0] LEAP_X1 = leap_masks(1'b0);
  localparam logic [31*31-1:0] LEAP_X2 = leap_masks(1'b1);

  // Each select below is kept in several copies. For a 31-bit register, copy
  // c serves the bits j with j mod copies = c, so that no copy drives more
  // than about 12 pins.
  localparam int ALIGN_COPIES = 8;
  localparam int KEY_SELECT_COPIES = 4;
  localparam int RUN_X1_COPIES = 5;
  localparam int RUN_X2_COPIES = 6;
  localparam int ALIGNING_COPIES = 4;

  // Each copy of start loads one group of samples, which is half of prb, one
  // align copy or a third of a lane's key.
  localparam int START_PRB = 0;
  localparam int START_ALIGN = 2;
  localparam int START_KEY = START_ALIGN + ALIGN_COPIES;

  // gate the clock from start to the last lane's finish
  // The phase register stays on the free clock. Every gated register also
  // holds while idle, so that it keeps its value in the ungated unit
  // whenever the gate is closed. The gate also opens for each start copy,
  // which in the unit equals start, so that every load of a sample has its
  // edge.
  phase_t phase_next;
  logic   active;
  logic   gold_clk;

  assign active = phase != IDLE || start;

  rcs_clock_gate u_gate (
    .clk     (clk),
    .enable  (active || start_copy != '0),
    .scan_en (scan_en),
    .gclk    (gold_clk)
  );

  // split the start offset, 1600 + 6*nb_prb0 = 32*count + 2*align
  // Copy c aligns the bits j of both x1 and x2 with j mod ALIGN_COPIES = c.
  // Each copy is a load on bit 0 of nb_prb0, whose register sits in the
  // configuration copy, so there are no more than eight.
  logic [3:0] align_copy [ALIGN_COPIES];

  // Start loads prb before any phase reads it, so it needs no reset.
  always_ff @(posedge gold_clk) begin
    for (int b = 0; b < 7; b++) begin
      if (start_copy[START_PRB + b / 4]) begin
        prb[b] <= nb_prb0[b];
      end
    end
  end

  // Give the align copies a reset, which no phase reads, since start loads
  // them first. Synthesis merges equal registers without reset into one,
  // whatever their keep.
  (* keep *)
  always_ff @(posedge gold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < ALIGN_COPIES; c++) begin
        align_copy[c] <= '0;
      end
    end else begin
      for (int c = 0; c < ALIGN_COPIES; c++) begin
        if (start_copy[START_ALIGN + c]) begin
          align_copy[c] <= 4'(nb_prb0[3:0] * 4'd3);
        end
      end
    end
  end

  // sample each lane's first subframe of the DMRS block
  // Blocks of four start where 10*sfn + sfi is a multiple of four, and
  // (2*sfn + sfi) mod 4 needs only the low bits of both numbers.
  for (genvar i = 0; i < LANES; i++) begin : g_key
    logic [1:0] offset;
    logic [3:0] back;
    logic [3:0] block;

    assign offset = {sfn[0], 1'b0} + sfi[1:0];
    assign back = sfi - 4'(offset);
    assign block = !hyp[i].nacc4 ? sfi : sfi < 4'(offset) ? back + 4'd10 : back;

    // load the key in thirds
    key_t sample;

    assign sample = {block, hyp[i].n_id};

    always_ff @(posedge gold_clk) begin
      for (int b = 0; b < $bits(key_t); b++) begin
        if (start_copy[START_KEY + 3 * i + b * 3 / $bits(key_t)]) begin
          key[i][b] <= sample[b];
        end
      end
    end
  end

  // select the lane's key through lane copies, one per three or four bits
  logic [LANE_W-1:0] lane_copy [KEY_SELECT_COPIES];

  always_comb begin
    for (int b = 0; b < $bits(key_t); b++) begin
      current[b] = key[lane_copy[b * KEY_SELECT_COPIES / $bits(key_t)]][b];
    end
  end

  // form the lane's c_init
  logic [13:0] factor;
  logic [30:0] c_init;

  assign factor = 14'(current.block + 4'd1) * 14'({current.n_id, 1'b1});
  assign c_init = {1'b0, factor, 16'd2};

  // align the registers by up to 30 even steps
  logic [8:0]  start_half;
  logic [6:0]  count_first;
  logic [30:0] x1_start;
  logic [30:0] x1_first;
  logic [30:0] x2_aligned;
  logic [30:0] x2_advanced;

  assign start_half = 9'(prb) * 9'd3;
  assign count_first = 7'd50 + 7'(start_half[8:4]);

  always_comb begin
    for (int c = 0; c < ALIGN_COPIES; c++) begin
      x1_start = 31'd1;
      for (int k = 0; k < 4; k++) begin
        if (align_copy[c][k]) begin
          x1_start = advance_x1(x1_start, 2 << k);
        end
      end
      for (int j = c; j < 31; j += ALIGN_COPIES) begin
        x1_first[j] = x1_start[j];
      end
    end
  end

  always_comb begin
    x2_aligned = x2;
    for (int k = 0; k < 4; k++) begin
      x2_advanced = advance_x2(x2_aligned, 2 << k);
      for (int j = 0; j < 31; j++) begin
        if (align_copy[j % ALIGN_COPIES][k]) begin
          x2_aligned[j] = x2_advanced[j];
        end
      end
    end
  end

  // step the phases, one lane after another
  // The run ends at part 0 of the lane. Parts 1 to 3 follow one cycle each.
  logic leap;
  logic finish;

  assign leap = phase == RUN && count == 0;
  assign finish = leap && part == 2'd3;

  always_comb begin
    phase_next = phase;
    if (start) begin
      phase_next = LOAD;
    end else begin
      case (phase)
        LOAD: begin
          phase_next = ALIGN;
        end
        ALIGN: begin
          phase_next = RUN;
        end
        RUN: begin
          if (finish) begin
            phase_next = lane == LANE_W'(LANES - 1) ? IDLE : LOAD;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Keep the lane, because synthesis merges a plain register into an
  // identical kept copy.
  (* keep *)
  always_ff @(posedge gold_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b1;
      lane <= '0;
      part <= '0;
      seq <= '0;
    end else begin
      if (start) begin
        ready <= 1'b0;
        lane <= '0;
        part <= '0;
      end else if (leap) begin
        seq[lane][part] <= output_bits(x1, x2);
        part <= part + 1'b1;
        if (finish) begin
          if (lane == LANE_W'(LANES - 1)) begin
            ready <= 1'b1;
          end else begin
            lane <= lane + 1'b1;
          end
        end
      end
    end
  end

  // step the lane copies with the lane
  (* keep *)
  always_ff @(posedge gold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < KEY_SELECT_COPIES; c++) begin
        lane_copy[c] <= '0;
      end
    end else if (start) begin
      for (int c = 0; c < KEY_SELECT_COPIES; c++) begin
        lane_copy[c] <= '0;
      end
    end else if (finish && lane != LANE_W'(LANES - 1)) begin
      for (int c = 0; c < KEY_SELECT_COPIES; c++) begin
        lane_copy[c] <= lane + 1'b1;
      end
    end
  end

  // copy the phase selects of the stepping registers
  logic run_x1 [RUN_X1_COPIES];
  logic run_x2 [RUN_X2_COPIES];
  logic aligning [ALIGNING_COPIES];
  logic run_count;

  (* keep *)
  always_ff @(posedge gold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < RUN_X1_COPIES; c++) begin
        run_x1[c] <= 1'b0;
      end
      for (int c = 0; c < RUN_X2_COPIES; c++) begin
        run_x2[c] <= 1'b0;
      end
      for (int c = 0; c < ALIGNING_COPIES; c++) begin
        aligning[c] <= 1'b0;
      end
      run_count <= 1'b0;
    end else if (active) begin
      for (int c = 0; c < RUN_X1_COPIES; c++) begin
        run_x1[c] <= phase_next == RUN;
      end
      for (int c = 0; c < RUN_X2_COPIES; c++) begin
        run_x2[c] <= phase_next == RUN;
      end
      for (int c = 0; c < ALIGNING_COPIES; c++) begin
        aligning[c] <= phase_next == ALIGN;
      end
      run_count <= phase_next == RUN;
    end
  end

  // step the registers
  // Outside their own phase a running generator loads the registers
  // regardless, because every value is loaded again before the next run
  // reads it. x1 does not depend on the lane, so it is loaded already
  // aligned. LOAD writes all three before ALIGN or RUN reads them, so they
  // hold while idle and need no reset.
  logic [30:0] x1_advanced;
  logic [30:0] x2_stepped;
  logic [30:0] x1_leaped;
  logic [30:0] x2_leaped;

  assign x1_advanced = advance_x1(x1, 32);
  assign x2_stepped = advance_x2(x2, 32);
  always_comb begin
    for (int j = 0; j < 31; j++) begin
      x1_leaped[j] = ^(x1 & LEAP_X1[31*j +: 31]);
      x2_leaped[j] = ^(x2 & LEAP_X2[31*j +: 31]);
    end
  end

  always_ff @(posedge gold_clk) begin
    if (phase != IDLE && !leap) begin
      count <= run_count ? count - 7'd1 : count_first;
    end
    if (phase != IDLE) begin
      for (int j = 0; j < 31; j++) begin
        if (leap) begin
          x1[j] <= x1_leaped[j];
        end else begin
          x1[j] <= run_x1[j % RUN_X1_COPIES] ? x1_advanced[j] : x1_first[j];
        end
        if (leap) begin
          x2[j] <= x2_leaped[j];
        end else if (run_x2[j % RUN_X2_COPIES]) begin
          x2[j] <= x2_stepped[j];
        end else if (aligning[j % ALIGNING_COPIES]) begin
          x2[j] <= x2_aligned[j];
        end else begin
          x2[j] <= c_init[j];
        end
      end
    end
  end

  assign done = ready && !start;

endmodule
