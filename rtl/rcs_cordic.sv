// Shared pipelined CORDIC
module rcs_cordic #(
  parameter int TAG_W = 8,
  parameter int ROTATE_COPIES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [ROTATE_COPIES-1:0] in_rotate,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic [15:0]        in_angle,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [15:0]        out_angle,
  output logic signed [13:0] out_cos,
  output logic signed [13:0] out_sin,
  output logic [TAG_W-1:0]   out_tag
);

  import rcs_pkg::*;

  // x and y are kept in 18 bits and z in 16 bits. Over every input x and y
  // stay within +-76,400 and the rotation angle within +-16,384, and the
  // vectoring result is taken modulo 65536, so the results equal those of
  // the specified 20-bit and 17-bit arithmetic.
  localparam int XY_W = 18;
  localparam int ITERATIONS = 14;
  localparam logic signed [XY_W-1:0] X0 = 19898;
  localparam logic [16*ITERATIONS-1:0] ATAN_TABLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };
  localparam logic [15:0] ATAN_LAST = ATAN_TABLE[16*(ITERATIONS-1) +: 16];

  // Each kept copy of a sign bit extends this many bits of a shifted
  // operand, at most about 12 pins over the two adders of a step.
  localparam int SIGN_SLICE = 3;

  typedef struct packed {
    logic                   valid;
    logic                   rotate;
    logic signed [XY_W-1:0] x;
    logic signed [XY_W-1:0] y;
    logic [15:0]            z;
    logic [TAG_W-1:0]       tag;
  } pipe_t;

  pipe_t                      mapped;
  pipe_t [CORDIC_LATENCY-1:0] stage_in;
  pipe_t [CORDIC_LATENCY-1:0] stage_out;
  logic [XY_W-1:0]            x_sign [CORDIC_LATENCY];
  logic [XY_W-1:0]            y_sign [CORDIC_LATENCY];

  logic [CORDIC_LATENCY:0] busy;
  logic                    gclk;

  // gate the pipeline clock
  // Every valid bit, the output one included, holds the gate open, so the
  // last operation clears its valid bit before the clock stops.
  rcs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (|busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign busy[0] = in_valid;
  assign busy[CORDIC_LATENCY] = out_valid;

  // spread the operation flag
  // The requester sends ROTATE_COPIES equal copies of the flag, each from a
  // register of its own. The flag selects every bit of the mapped x, y and z,
  // so each copy selects one slice of about nine bits.
  localparam int ROTATE_SLICE = (2 * XY_W + 16 + ROTATE_COPIES - 1) / ROTATE_COPIES;

  function automatic logic rotate_bit(input logic [ROTATE_COPIES-1:0] copies, input int index);
    int copy;
    copy = index / ROTATE_SLICE;
    return copies[copy < ROTATE_COPIES ? copy : ROTATE_COPIES - 1];
  endfunction

  // map to the right half plane and take the first micro-rotation
  // After the quarter turn the first direction is known from the input
  // signs, so x and y become sums and differences of the inputs, all four
  // formed in parallel. In rotation both are constants.
  logic signed [XY_W-1:0] sum;
  logic signed [XY_W-1:0] diff;
  logic signed [XY_W-1:0] neg_sum;
  logic signed [XY_W-1:0] neg_diff;

  assign sum = XY_W'(in_x) + XY_W'(in_y);
  assign diff = XY_W'(in_x) - XY_W'(in_y);
  assign neg_sum = XY_W'(~in_x) + XY_W'(~in_y) + XY_W'(2);
  assign neg_diff = XY_W'(in_y) - XY_W'(in_x);

  logic signed [XY_W-1:0] vector_x;
  logic signed [XY_W-1:0] vector_y;
  logic [15:0]            vector_z;
  logic signed [XY_W-1:0] rotate_x;
  logic signed [XY_W-1:0] rotate_y;
  logic [15:0]            rotate_z;

  always_comb begin
    case ({in_x[15], in_y[15]})
      2'b00: begin
        vector_x = sum;
        vector_y = neg_diff;
        vector_z = 16'd8192;
      end
      2'b01: begin
        vector_x = diff;
        vector_y = sum;
        vector_z = 16'd57344;
      end
      2'b10: begin
        vector_x = neg_diff;
        vector_y = neg_sum;
        vector_z = 16'd24576;
      end
      default: begin
        vector_x = neg_sum;
        vector_y = diff;
        vector_z = 16'd40960;
      end
    endcase
  end

  assign rotate_x = in_angle[15] ^ in_angle[14] ? -X0 : X0;
  assign rotate_y = in_angle[15] ? -X0 : X0;
  assign rotate_z = {{3{!in_angle[13]}}, in_angle[12:0]};

  always_comb begin
    mapped.valid = in_valid;
    mapped.rotate = in_rotate[ROTATE_COPIES-1];
    mapped.tag = in_tag;
    for (int j = 0; j < XY_W; j++) begin
      mapped.x[j] = rotate_bit(in_rotate, j) ? rotate_x[j] : vector_x[j];
      mapped.y[j] = rotate_bit(in_rotate, XY_W + j) ? rotate_y[j] : vector_y[j];
    end
    for (int j = 0; j < 16; j++) begin
      mapped.z[j] = rotate_bit(in_rotate, 2 * XY_W + j) ? rotate_z[j] : vector_z[j];
    end
  end

  assign stage_in[0] = mapped;
  assign x_sign[0] = {XY_W{mapped.x[XY_W-1]}};
  assign y_sign[0] = {XY_W{mapped.y[XY_W-1]}};

  // take the micro-rotations
  // Both directions are computed and then selected, so that the direction
  // bit, the sign of the last sum, is not in front of the next carry chain.
  // The select is written as AND-OR because synthesis folds a plain mux of
  // two adders back into one adder with a muxed operand.
  // The first step of a stage takes the sign extension of its shifted
  // operands from the sign copies, so that no sign register drives more than
  // about a dozen pins.
  function automatic pipe_t iterate(input pipe_t v, input int first, input int last,
                                    input logic [XY_W-1:0] x_sign_bits,
                                    input logic [XY_W-1:0] y_sign_bits);
    logic signed [XY_W-1:0] x_shift;
    logic signed [XY_W-1:0] y_shift;
    logic signed [XY_W-1:0] x_ccw;
    logic signed [XY_W-1:0] x_cw;
    logic signed [XY_W-1:0] y_ccw;
    logic signed [XY_W-1:0] y_cw;
    logic [15:0]            z_ccw;
    logic [15:0]            z_cw;
    logic                   ccw;
    for (int i = first; i <= last; i++) begin
      x_shift = v.x >>> i;
      y_shift = v.y >>> i;
      if (i == first) begin
        for (int j = XY_W - 1 - i; j < XY_W; j++) begin
          x_shift[j] = x_sign_bits[j];
          y_shift[j] = y_sign_bits[j];
        end
      end

      x_ccw = v.x - y_shift;
      x_cw = v.x + y_shift;
      y_ccw = v.y + x_shift;
      y_cw = v.y - x_shift;
      z_ccw = v.z - ATAN_TABLE[16*i +: 16];
      z_cw = v.z + ATAN_TABLE[16*i +: 16];
      ccw = v.rotate ? !v.z[15] : v.y[XY_W-1];
      v.x = (x_ccw & {XY_W{ccw}}) | (x_cw & {XY_W{!ccw}});
      v.y = (y_ccw & {XY_W{ccw}}) | (y_cw & {XY_W{!ccw}});
      v.z = (z_ccw & {16{ccw}}) | (z_cw & {16{!ccw}});
    end
    return v;
  endfunction

  // spread the iterations over the stages
  // The first stage takes the merged quadrant step and micro-rotation 1,
  // and every later stage two micro-rotations, up to micro-rotation 12.
  // Micro-rotation 13 is folded into the rounding of the last stage. At a
  // latency of 8 the last stage holds only the rounding, and the stage
  // before it micro-rotation 12 alone.
  function automatic int first_step(input int s);
    if (s == 0) begin
      return 1;
    end
    return 2 * s < ITERATIONS - 1 ? 2 * s : ITERATIONS - 1;
  endfunction

  function automatic int last_step(input int s);
    if (s == CORDIC_LATENCY - 1) begin
      return ITERATIONS - 2;
    end
    return first_step(s + 1) - 1;
  endfunction

  for (genvar s = 0; s < CORDIC_LATENCY; s++) begin : g_stage
    localparam int FIRST = first_step(s);
    localparam int LAST = last_step(s);

    assign stage_out[s] = iterate(stage_in[s], FIRST, LAST, x_sign[s], y_sign[s]);

    if (s < CORDIC_LATENCY - 1) begin : g_register
      pipe_t            q;
      pipe_t            data;
      logic             valid;
      logic [TAG_W-1:0] tag;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          tag <= '0;
        end else begin
          valid <= stage_out[s].valid;
          tag <= stage_out[s].tag;
        end
      end

      // The operands load in every pipeline cycle and go on only beside
      // their valid bit, so they have no reset. The tag keeps its reset
      // because it routes the result to a lane.
      always_ff @(posedge gclk) begin
        data <= stage_out[s];
      end

      always_comb begin
        q = data;
        q.valid = valid;
        q.tag = tag;
      end

      assign stage_in[s+1] = q;
      assign busy[s+1] = q.valid;

      // copy the sign bits for the first step of the next stage
      // Synthesis merges the sign bit of q into copy 0, so that copy extends
      // only the top bit and the others take SIGN_SLICE bits each. A next
      // stage without a micro-rotation (the rounding stage) needs no copies.
      localparam int NEXT_FIRST = first_step(s + 1);

      if (NEXT_FIRST <= last_step(s + 1)) begin : g_sign_copies
        localparam int COPIES = (NEXT_FIRST + SIGN_SLICE - 1) / SIGN_SLICE + 1;

        logic x_copy [COPIES];
        logic y_copy [COPIES];

        // Each copy is a register of its own in a generate block. Synthesis
        // reads an unpacked array without reset as a memory and merges equal
        // copies.
        for (genvar c = 0; c < COPIES; c++) begin : g_copy
          logic x_bit;
          logic y_bit;

          (* keep *)
          always_ff @(posedge gclk) begin
            x_bit <= stage_out[s].x[XY_W-1];
            y_bit <= stage_out[s].y[XY_W-1];
          end

          assign x_copy[c] = x_bit;
          assign y_copy[c] = y_bit;
        end

        // spread the copies from the top bit down
        for (genvar j = 0; j < XY_W; j++) begin : g_spread
          localparam int GROUP = (XY_W - 1 - j + SIGN_SLICE - 1) / SIGN_SLICE;
          localparam int COPY = GROUP < COPIES ? GROUP : COPIES - 1;

          assign x_sign[s+1][j] = x_copy[COPY];
          assign y_sign[s+1][j] = y_copy[COPY];
        end
      end else begin : g_no_sign_copies
        assign x_sign[s+1] = '0;
        assign y_sign[s+1] = '0;
      end
    end
  end

  // take the last micro-rotation and round to 14 bits
  // The last step adds y >>> 13 or x >>> 13, a value within +-16, so it is
  // folded into the rounding: v/4 takes a small correction found from the
  // two low bits of v and that value. This keeps a full-width adder out of
  // the output stage.
  function automatic logic signed [13:0] round_last(input logic signed [XY_W-1:0] v, input logic signed [5:0] step);
    logic signed [15:0] quarter;
    logic signed [5:0]  low;
    logic signed [3:0]  carry;
    logic               up;
    logic signed [15:0] rounded;
    quarter = v[XY_W-1:2];
    low = 6'(v[1:0]) + step;
    carry = 4'(low >>> 2);
    up = low[1] && (low[0] || (quarter[0] ^ carry[0]));
    rounded = quarter + 16'(carry) + 16'(up);
    if (!rounded[15] && (rounded[14] || rounded[13])) begin
      return 14'sd8191;
    end else if (rounded[15] && !(rounded[14] && rounded[13])) begin
      return -14'sd8192;
    end else begin
      return rounded[13:0];
    end
  endfunction

  logic signed [XY_W-1:0] x_last;
  logic signed [XY_W-1:0] y_last;
  logic [15:0]            z_last;
  logic                   ccw_last;
  logic [15:0]            z_next;
  logic signed [5:0]      step_x;
  logic signed [5:0]      step_y;

  assign x_last = stage_out[CORDIC_LATENCY-1].x;
  assign y_last = stage_out[CORDIC_LATENCY-1].y;
  assign z_last = stage_out[CORDIC_LATENCY-1].z;
  assign ccw_last = stage_out[CORDIC_LATENCY-1].rotate ? !z_last[15] : y_last[XY_W-1];
  assign z_next = ccw_last ? z_last - ATAN_LAST : z_last + ATAN_LAST;
  assign step_x = ccw_last ? -6'(y_last >>> (ITERATIONS - 1)) : 6'(y_last >>> (ITERATIONS - 1));
  assign step_y = ccw_last ? 6'(x_last >>> (ITERATIONS - 1)) : -6'(x_last >>> (ITERATIONS - 1));

  // register the results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= stage_out[CORDIC_LATENCY-1].valid;
      out_tag <= stage_out[CORDIC_LATENCY-1].tag;
    end
  end

  always_ff @(posedge gclk) begin
    out_angle <= z_next;
    out_cos <= round_last(x_last, step_x);
    out_sin <= round_last(y_last, step_y);
  end

endmodule
