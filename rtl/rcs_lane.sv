// Combining lane
module rcs_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // settings of the current subframe, held by the sequencer
  input  logic        run,
  input  logic        first,
  input  logic        halve,
  input  logic [3:0]  shift,
  input  logic [3:0][35:0] seq,

  // gate outcome, held by the pilot correlator
  input  logic        rotation_one,

  // RE broadcast
  input  logic        bc_valid,
  input  logic        bc_pilot,
  input  logic        bc_high,
  input  logic        bc_dmrs,
  input  logic [17:0] bc_pair,
  input  logic [1:0]  bc_part,
  input  logic [11:0] bc_re_i,
  input  logic [11:0] bc_re_q,
  input  logic [8:0]  bc_addr,
  input  logic        bc_read,
  input  logic        bc_rot_select,
  input  logic        bc_rot_shift,

  // rotation factors from the CORDIC
  input  logic        rot_write,
  input  logic [13:0] rot_cos,
  input  logic [13:0] rot_sin,

  // exact pilot products and stored sums
  output logic [28:0] product_i,
  output logic [28:0] product_q,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q,

  // drain read port
  input  logic        drain_rd_en,
  input  logic [8:0]  drain_rd_addr,
  output logic [63:0] drain_rd_data
);

  localparam int PRODUCT_W = 29;
  localparam int ROW_W = 18;
  localparam int DIGITS = 6;
  localparam int ROWS = 15;
  localparam int COPIES = 5;
  localparam int SELECT_COPIES = 8;
  localparam int SHIFT_COPIES = 8;
  localparam int OPERAND_COPIES = 3;
  localparam int LOW_COPIES = 4;
  localparam int STORE_DEPTH = 14;

  // Booth rows are summed in unsigned form with the sign bit inverted, and
  // this constant takes back 2**17 per row, modulo 2**29.
  localparam logic [PRODUCT_W-1:0] SIGN_OFFSET = PRODUCT_W'(683) << 18;

  // encode a radix-4 Booth digit
  function automatic logic [3:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    logic negative;
    logic positive;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] & ~(bits[1] & bits[0]);
    positive = ~bits[2] & (bits[1] | bits[0]);
    return {positive, negative, two, one};
  endfunction

  // form one partial product with its sign bit inverted
  function automatic logic [ROW_W-1:0] booth_row(input logic one, input logic two, input logic negate,
                                                 input logic signed [16:0] multiplicand);
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;
    magnitude = ({ROW_W{one}} & {multiplicand[16], multiplicand}) | ({ROW_W{two}} & {multiplicand, 1'b0});
    row = magnitude ^ {ROW_W{negate}};
    return {~row[ROW_W-1], row[ROW_W-2:0]};
  endfunction

  // compress three rows to two
  function automatic logic [2*PRODUCT_W-1:0] compress(input logic [PRODUCT_W-1:0] a,
                                                       input logic [PRODUCT_W-1:0] b,
                                                       input logic [PRODUCT_W-1:0] c);
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic gclk;

  // gate the lane clock
  rcs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // register the settings
  logic              run_q;
  logic              first_q [COPIES];
  logic              halve_q [COPIES];
  logic              one_q [COPIES];
  logic [3:0]        shift_q [SHIFT_COPIES];
  logic [7:0]        tie_mask;
  logic [2:0]        saturate_mask;
  logic [8:0]        round_bit;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      tie_mask <= '0;
      saturate_mask <= '0;
      round_bit <= '0;
    end else begin
      run_q <= run;
      for (int j = 0; j < 8; j++) begin
        tie_mask[j] <= shift_q[SHIFT_COPIES-1] > 4'(j);
      end
      for (int j = 0; j < 3; j++) begin
        saturate_mask[j] <= shift_q[SHIFT_COPIES-1] <= 4'(j);
      end
      for (int j = 0; j < 9; j++) begin
        round_bit[j] <= shift_q[SHIFT_COPIES-1] == 4'(j);
      end
    end
  end

  // Copy the settings that select whole words, so that no register drives
  // more than 16 pins.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        first_q[c] <= 1'b0;
        halve_q[c] <= 1'b0;
        one_q[c] <= 1'b0;
      end
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        shift_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        first_q[c] <= first;
        halve_q[c] <= halve;
        one_q[c] <= rotation_one;
      end
      for (int c = 0; c < SHIFT_COPIES; c++) begin
        shift_q[c] <= shift;
      end
    end
  end

  // capture the broadcast
  logic                     in_valid;
  logic                     in_pilot [SELECT_COPIES];
  logic                     in_high [SELECT_COPIES];
  logic                     in_rot_select [COPIES];
  logic                     in_dmrs;
  logic [17:0]              in_pair;
  logic [1:0]               in_part;
  logic signed [11:0]       in_re_i;
  logic signed [11:0]       in_re_q;
  logic [8:0]               in_addr;
  logic                     in_read;
  logic                     in_rot_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_dmrs <= 1'b0;
      in_pair <= '0;
      in_part <= '0;
      in_re_i <= '0;
      in_re_q <= '0;
      in_addr <= '0;
      in_read <= 1'b0;
      in_rot_shift <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_dmrs <= bc_dmrs;
      in_pair <= bc_pair;
      in_part <= bc_part;
      in_re_i <= bc_re_i;
      in_re_q <= bc_re_q;
      in_addr <= bc_addr;
      in_read <= bc_read;
      in_rot_shift <= bc_rot_shift;
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        in_pilot[c] <= 1'b0;
        in_high[c] <= 1'b0;
      end
      for (int c = 0; c < COPIES; c++) begin
        in_rot_select[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        in_pilot[c] <= bc_pilot;
        in_high[c] <= bc_high;
      end
      for (int c = 0; c < COPIES; c++) begin
        in_rot_select[c] <= bc_rot_select;
      end
    end
  end

  // capture the read data at the macro pins
  logic [63:0] mem_dout;
  logic [63:0] rd;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd <= '0;
    end else begin
      rd <= mem_dout;
    end
  end

  assign drain_rd_data = rd;

  // shift the rotation store
  // Factors enter at the tail in symbol order and the data pass shifts once
  // per finished symbol, so entry 0 holds the current symbol's factor and
  // entry 1 the next one's.
  logic [27:0]       store [STORE_DEPTH];
  logic [27:0]       rot_data;
  logic              write_request [COPIES];
  logic              store_shift;
  logic [27:0]       store_tail;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rot_data <= '0;
    end else begin
      rot_data <= {rot_cos, rot_sin};
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        write_request[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        write_request[c] <= rot_write;
      end
    end
  end

  assign store_shift = write_request[0] | in_rot_shift;

  always_comb begin
    for (int b = 0; b < 28; b++) begin
      store_tail[b] = write_request[b * COPIES / 28] ? rot_data[b] : store[0][b];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < STORE_DEPTH; e++) begin
        store[e] <= '0;
      end
    end else if (store_shift) begin
      for (int e = 0; e < STORE_DEPTH - 1; e++) begin
        store[e] <= store[e+1];
      end
      store[STORE_DEPTH-1] <= store_tail;
    end
  end

  // select the operand
  // A rotation of one is (8192, 0), which only the 17-bit operand can hold.
  logic [31:0]        pilot_half;
  logic signed [16:0] pilot_cos;
  logic signed [16:0] pilot_sin;
  logic [27:0]        rotation;
  logic signed [16:0] rotation_cos;
  logic signed [16:0] rotation_sin;
  logic signed [16:0] next_cos;
  logic signed [16:0] next_sin;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      pilot_half[b] = in_high[b * SELECT_COPIES / 32] ? rd[32+b] : rd[b];
    end
    pilot_cos = 17'(signed'(pilot_half[15:0]));
    pilot_sin = -17'(signed'(pilot_half[31:16]));

    for (int b = 0; b < 28; b++) begin
      rotation[b] = in_rot_select[b * COPIES / 28] ? store[1][b] : store[0][b];
    end
    for (int b = 0; b < 17; b++) begin
      rotation_cos[b] = one_q[b * COPIES / 34] ? (b == 13) : rotation[14 + (b < 13 ? b : 13)];
      rotation_sin[b] = one_q[(17 + b) * COPIES / 34] ? 1'b0 : rotation[b < 13 ? b : 13];
    end

    for (int b = 0; b < 17; b++) begin
      next_cos[b] = in_pilot[b * (SELECT_COPIES - 1) / 34] ? pilot_cos[b] : rotation_cos[b];
      next_sin[b] = in_pilot[(17 + b) * (SELECT_COPIES - 1) / 34] ? pilot_sin[b] : rotation_sin[b];
    end
  end

  // strip the DMRS sequence
  // Each DMRS symbol has its own part of the sequence. The pair is picked
  // in every part first, so the part select drives only the last mux.
  // Negation saturates, so -2048 becomes 2047.
  logic [3:0][1:0]    part_chips;
  logic [1:0]         chips;
  logic [1:0]         quadrant;
  logic signed [11:0] neg_i;
  logic signed [11:0] neg_q;
  logic signed [11:0] strip_i;
  logic signed [11:0] strip_q;

  always_comb begin
    part_chips = '0;
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 18; p++) begin
        part_chips[l] = part_chips[l] | ({2{in_pair[p]}} & seq[l][2*p +: 2]);
      end
    end
    chips = part_chips[in_part];

    case ({in_dmrs, chips[1], chips[0]})
      3'b101: quadrant = 2'd1;
      3'b111: quadrant = 2'd2;
      3'b110: quadrant = 2'd3;
      default: quadrant = 2'd0;
    endcase

    neg_i = (in_re_i == -12'sd2048) ? 12'sd2047 : -in_re_i;
    neg_q = (in_re_q == -12'sd2048) ? 12'sd2047 : -in_re_q;

    case (quadrant)
      2'd1: begin
        strip_i = in_re_q;
        strip_q = neg_i;
      end
      2'd2: begin
        strip_i = neg_i;
        strip_q = neg_q;
      end
      2'd3: begin
        strip_i = neg_q;
        strip_q = in_re_i;
      end
      default: begin
        strip_i = in_re_i;
        strip_q = in_re_q;
      end
    endcase
  end

  // register the multiplier inputs
  logic [11:1]        x_i [2];
  logic [11:1]        x_q [2];
  logic [3:0]         low_digit_i [LOW_COPIES];
  logic [3:0]         low_digit_q [LOW_COPIES];
  logic signed [16:0] operand_cos [OPERAND_COPIES];
  logic signed [16:0] operand_sin [OPERAND_COPIES];
  logic               valid1;
  logic               pilot1;
  logic               high1;
  logic [8:0]         addr1;
  logic [8:0]         round_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      pilot1 <= 1'b0;
      high1 <= 1'b0;
      addr1 <= '0;
      round_row <= '0;
    end else begin
      valid1 <= in_valid;
      pilot1 <= in_pilot[0];
      high1 <= in_high[0];
      addr1 <= in_addr;
      round_row <= in_pilot[SELECT_COPIES-1] ? '0 : round_bit;
    end
  end

  // Copy the RE per output, so that each Booth digit select drives the 18
  // bits of one row and not two rows.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        x_i[k] <= '0;
        x_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        x_i[k] <= strip_i[11:1];
        x_q[k] <= strip_q[11:1];
      end
    end
  end

  // Copy the operand, one copy to four Booth rows, so that each drives
  // eight pins.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < OPERAND_COPIES; c++) begin
        operand_cos[c] <= '0;
        operand_sin[c] <= '0;
      end
    end else begin
      for (int c = 0; c < OPERAND_COPIES; c++) begin
        operand_cos[c] <= next_cos;
        operand_sin[c] <= next_sin;
      end
    end
  end

  // Encode the lowest Booth digit ahead, in one copy per half row. Its
  // selects would otherwise be plain register bits that drive whole rows.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < LOW_COPIES; c++) begin
        low_digit_i[c] <= '0;
        low_digit_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < LOW_COPIES; c++) begin
        low_digit_i[c] <= booth_digit({strip_i[1:0], 1'b0});
        low_digit_q[c] <= booth_digit({strip_q[1:0], 1'b0});
      end
    end
  end

  // stage 1: sum the partial products in carry-save form
  // tI = xI*cos - xQ*sin and tQ = xI*sin + xQ*cos. Rows 0 to 5 come from
  // the digits of xI and rows 6 to 11 from those of xQ.
  logic [3:0]           digit_i [2][1:DIGITS-1];
  logic [3:0]           digit_q [2][1:DIGITS-1];
  logic [ROW_W-1:0]     low_row [2][2][2];
  logic [PRODUCT_W-1:0] rows [2][ROWS];
  logic [PRODUCT_W-1:0] level1 [2][10];
  logic [PRODUCT_W-1:0] level2 [2][7];
  logic [PRODUCT_W-1:0] level3 [2][5];
  logic [PRODUCT_W-1:0] level4 [2][4];
  logic [PRODUCT_W-1:0] level5 [2][3];
  logic [PRODUCT_W-1:0] tree_sum [2];
  logic [PRODUCT_W-1:0] tree_carry [2];
  logic [PRODUCT_W-1:0] constant_row;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 1; j < DIGITS; j++) begin
        digit_i[k][j] = booth_digit(x_i[k][2*j-1 +: 3]);
        digit_q[k][j] = booth_digit(x_q[k][2*j-1 +: 3]);
      end
    end

    constant_row = SIGN_OFFSET | (PRODUCT_W'(round_row) << 9);

    for (int k = 0; k < 2; k++) begin
      rows[k][12] = '0;
      rows[k][13] = '0;
      rows[k][14] = constant_row;
    end

    // add digit 0, half a row per copy
    for (int h = 0; h < 2; h++) begin
      low_row[0][0][h] = booth_row(low_digit_i[h][0], low_digit_i[h][1], low_digit_i[h][2], operand_cos[0]);
      low_row[0][1][h] = booth_row(low_digit_q[h][0], low_digit_q[h][1], low_digit_q[h][3], operand_sin[0]);
      low_row[1][0][h] = booth_row(low_digit_i[2+h][0], low_digit_i[2+h][1], low_digit_i[2+h][2], operand_sin[1]);
      low_row[1][1][h] = booth_row(low_digit_q[2+h][0], low_digit_q[2+h][1], low_digit_q[2+h][2], operand_cos[1]);
    end
    for (int k = 0; k < 2; k++) begin
      rows[k][0] = PRODUCT_W'({low_row[k][0][1][17:9], low_row[k][0][0][8:0]});
      rows[k][6] = PRODUCT_W'({low_row[k][1][1][17:9], low_row[k][1][0][8:0]});
    end
    rows[0][12][0] = low_digit_i[0][2];
    rows[0][13][0] = low_digit_q[0][3];
    rows[1][12][0] = low_digit_i[2][2];
    rows[1][13][0] = low_digit_q[2][2];

    // add digits 1 to 5
    for (int j = 1; j < DIGITS; j++) begin
      // in-phase: +xI*cos, -xQ*sin
      rows[0][j] = PRODUCT_W'(booth_row(digit_i[0][j][0], digit_i[0][j][1], digit_i[0][j][2], operand_cos[j / 4])) << (2 * j);
      rows[0][6+j] = PRODUCT_W'(booth_row(digit_q[0][j][0], digit_q[0][j][1], digit_q[0][j][3], operand_sin[j / 4])) << (2 * j);
      rows[0][12][2*j] = digit_i[0][j][2];
      rows[0][13][2*j] = digit_q[0][j][3];

      // quadrature: +xI*sin, +xQ*cos
      rows[1][j] = PRODUCT_W'(booth_row(digit_i[1][j][0], digit_i[1][j][1], digit_i[1][j][2], operand_sin[(6 + j) / 4])) << (2 * j);
      rows[1][6+j] = PRODUCT_W'(booth_row(digit_q[1][j][0], digit_q[1][j][1], digit_q[1][j][2], operand_cos[(6 + j) / 4])) << (2 * j);
      rows[1][12][2*j] = digit_i[1][j][2];
      rows[1][13][2*j] = digit_q[1][j][2];
    end

    for (int k = 0; k < 2; k++) begin
      // 15 rows to 10
      for (int g = 0; g < 5; g++) begin
        {level1[k][2*g+1], level1[k][2*g]} = compress(rows[k][3*g], rows[k][3*g+1], rows[k][3*g+2]);
      end

      // 10 to 7
      for (int g = 0; g < 3; g++) begin
        {level2[k][2*g+1], level2[k][2*g]} = compress(level1[k][3*g], level1[k][3*g+1], level1[k][3*g+2]);
      end
      level2[k][6] = level1[k][9];

      // 7 to 5
      for (int g = 0; g < 2; g++) begin
        {level3[k][2*g+1], level3[k][2*g]} = compress(level2[k][3*g], level2[k][3*g+1], level2[k][3*g+2]);
      end
      level3[k][4] = level2[k][6];

      // 5 to 4
      {level4[k][1], level4[k][0]} = compress(level3[k][0], level3[k][1], level3[k][2]);
      level4[k][2] = level3[k][3];
      level4[k][3] = level3[k][4];

      // 4 to 3
      {level5[k][1], level5[k][0]} = compress(level4[k][0], level4[k][1], level4[k][2]);
      level5[k][2] = level4[k][3];

      // 3 to 2
      {tree_carry[k], tree_sum[k]} = compress(level5[k][0], level5[k][1], level5[k][2]);
    end
  end

  logic [PRODUCT_W-1:0] cs_sum [2];
  logic [PRODUCT_W-1:0] cs_carry [2];
  logic                 valid2;
  logic                 pilot2 [COPIES];
  logic                 high2;
  logic [8:0]           addr2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        cs_sum[k] <= '0;
        cs_carry[k] <= '0;
      end
      valid2 <= 1'b0;
      high2 <= 1'b0;
      addr2 <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        cs_sum[k] <= tree_sum[k];
        cs_carry[k] <= tree_carry[k];
      end
      valid2 <= valid1;
      high2 <= high1;
      addr2 <= addr1;
    end
  end

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        pilot2[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        pilot2[c] <= pilot1;
      end
    end
  end

  // stage 2: add, round and saturate
  // The tree already added half an LSB, so the quotient is a plain shift
  // and an all-zero remainder marks a tie, whose result is made even.
  // Overflow is read from the top bits beside the shifter to keep it off
  // the shifter's path.
  logic [PRODUCT_W-1:0] exact [2];
  logic [18:0]          shifted [2];
  logic                 tie [2];
  logic                 overflow [2];
  logic [15:0]          term [2];
  logic [PRODUCT_W-1:0] product_next [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      exact[k] = cs_sum[k] + cs_carry[k];

      shifted[k] = exact[k][28:10];
      for (int level = 0; level < 4; level++) begin
        for (int b = 0; b < 18; b++) begin
          if (shift_q[(18 * k + b) * (SHIFT_COPIES - 1) / 36][level]) begin
            shifted[k][b] = (b + (1 << level) < 18) ? shifted[k][b + (1 << level)] : shifted[k][18];
          end
        end
      end

      tie[k] = (exact[k][9:0] == '0) && ((exact[k][17:10] & tie_mask) == '0);
      overflow[k] = |((exact[k][27:25] ^ {3{exact[k][28]}}) & saturate_mask);

      if (overflow[k]) begin
        term[k] = {exact[k][28], {15{~exact[k][28]}}};
      end else begin
        term[k] = {shifted[k][15:1], shifted[k][0] & ~tie[k]};
      end

      product_next[k] = exact[k];
      for (int b = 0; b < 16; b++) begin
        if (!pilot2[(16 * k + b) * COPIES / 32]) begin
          product_next[k][b] = term[k][b];
        end
      end
    end
  end

  logic [PRODUCT_W-1:0] product [2];
  logic              valid3;
  logic              pilot3;
  logic              high3 [SELECT_COPIES];
  logic [8:0]        addr3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product[0] <= '0;
      product[1] <= '0;
      valid3 <= 1'b0;
      pilot3 <= 1'b0;
      addr3 <= '0;
    end else begin
      product[0] <= product_next[0];
      product[1] <= product_next[1];
      valid3 <= valid2;
      pilot3 <= pilot2[0];
      addr3 <= addr2;
    end
  end

  assign product_i = product[0];
  assign product_q = product[1];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        high3[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < SELECT_COPIES; c++) begin
        high3[c] <= high2;
      end
    end
  end

  // accumulate
  // The high RE's sum runs from the read-data register straight into the
  // macro's data input, a one-cycle path. The low RE's sum is the sum
  // register of the cycle before.
  logic [31:0]        stored;
  logic signed [16:0] base [2];
  logic               carry_in [2];
  logic signed [16:0] total [2];
  logic [15:0]        sum_next [2];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      stored[b] = high3[b * SELECT_COPIES / 32] ? rd[32+b] : rd[b];
      if (first_q[b * COPIES / 32]) begin
        stored[b] = 1'b0;
      end
    end

    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 17; b++) begin
        if (halve_q[(17 * k + b) * COPIES / 34]) begin
          base[k][b] = stored[16*k + (b < 15 ? b + 1 : 15)];
        end else begin
          base[k][b] = stored[16*k + (b < 16 ? b : 15)];
        end
      end
      carry_in[k] = halve_q[k] & stored[16*k] & stored[16*k+1];

      total[k] = base[k] + 17'(signed'(product[k][15:0])) + 17'(carry_in[k]);

      if (total[k] > 17'sd32767) begin
        sum_next[k] = 16'h7fff;
      end else if (total[k] < -17'sd32768) begin
        sum_next[k] = 16'h8000;
      end else begin
        sum_next[k] = total[k][15:0];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sum_next[0];
      sum_q <= sum_next[1];
    end
  end

  // access the combining memory
  logic       data_read;
  logic       data_write;
  logic       pilot_read;
  logic       mem_wen;
  logic       mem_ren;
  logic [8:0] mem_addr;

  // A draining lane never runs, so the drain read takes the port whenever
  // the lane is not running.
  logic       drain_read;

  always_comb begin
    data_read = valid1 & ~pilot1 & ~high1 & run_q & ~first_q[0];
    data_write = valid3 & ~pilot3 & high3[0] & run_q;
    pilot_read = in_read & run_q & ~first_q[0];
    drain_read = drain_rd_en & ~run_q;

    mem_wen = data_write;
    mem_ren = drain_read | pilot_read | data_read;

    if (drain_read) begin
      mem_addr = drain_rd_addr;
    end else if (data_write) begin
      mem_addr = addr3;
    end else if (pilot_read) begin
      mem_addr = in_addr;
    end else begin
      mem_addr = addr1;
    end
  end

  rcs_sram_512x64 u_mem (
    .clk  (gclk),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  ({sum_next[1], sum_next[0], sum_q, sum_i}),
    .dout (mem_dout)
  );

endmodule
