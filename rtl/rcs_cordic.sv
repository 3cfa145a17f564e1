// Shared pipelined CORDIC
module rcs_cordic #(
  parameter int TAG_W = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_rotate,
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

  // x and y are kept in 18 bits and z in 16 bits. Over every input the
  // vectoring magnitude stays below 76,400 and the rotation angle within
  // +-16,384, and the vectoring result is taken modulo 65536, so the results
  // equal those of the 20-bit and 17-bit arithmetic.
  localparam int XY_W = 18;
  localparam int ITERATIONS = 14;
  localparam logic signed [XY_W-1:0] X0 = 19898;
  localparam logic [16*ITERATIONS-1:0] ATAN_TABLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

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

  // map to the right half plane
  always_comb begin
    mapped.valid = in_valid;
    mapped.rotate = in_rotate;
    mapped.tag = in_tag;
    if (in_rotate) begin
      mapped.z = {in_angle[15], in_angle[15], in_angle[13:0]};
      if (in_angle[15] == in_angle[14]) begin
        mapped.x = X0;
        mapped.y = '0;
      end else begin
        mapped.x = '0;
        mapped.y = in_angle[15] ? -X0 : X0;
      end
    end else if (in_x[15] && !in_y[15]) begin
      mapped.x = XY_W'(in_y);
      mapped.y = -XY_W'(in_x);
      mapped.z = 16'd16384;
    end else if (in_x[15]) begin
      mapped.x = -XY_W'(in_y);
      mapped.y = XY_W'(in_x);
      mapped.z = 16'd49152;
    end else begin
      mapped.x = XY_W'(in_x);
      mapped.y = XY_W'(in_y);
      mapped.z = '0;
    end
  end

  assign stage_in[0] = mapped;

  // micro-rotations
  // Both directions are computed and then selected, so that the direction
  // bit, the sign of the last sum, is not in front of the next carry chain.
  // The select is written as AND-OR because synthesis folds a plain mux of
  // two adders back into one adder with a muxed operand.
  function automatic pipe_t iterate(input pipe_t v, input int first, input int last);
    logic signed [XY_W-1:0] x_ccw;
    logic signed [XY_W-1:0] x_cw;
    logic signed [XY_W-1:0] y_ccw;
    logic signed [XY_W-1:0] y_cw;
    logic [15:0]            z_ccw;
    logic [15:0]            z_cw;
    logic                   ccw;
    for (int i = first; i <= last; i++) begin
      x_ccw = v.x - (v.y >>> i);
      x_cw = v.x + (v.y >>> i);
      y_ccw = v.y + (v.x >>> i);
      y_cw = v.y - (v.x >>> i);
      z_ccw = v.z - ATAN_TABLE[16*i +: 16];
      z_cw = v.z + ATAN_TABLE[16*i +: 16];
      ccw = v.rotate ? !v.z[15] : v.y[XY_W-1];
      v.x = (x_ccw & {XY_W{ccw}}) | (x_cw & {XY_W{!ccw}});
      v.y = (y_ccw & {XY_W{ccw}}) | (y_cw & {XY_W{!ccw}});
      v.z = (z_ccw & {16{ccw}}) | (z_cw & {16{!ccw}});
    end
    return v;
  endfunction

  // spread the iterations evenly over the stages
  // With a latency of 7 every stage holds two iterations, the first also the
  // quadrant step and the last also the rounding.
  for (genvar s = 0; s < CORDIC_LATENCY; s++) begin : g_stage
    localparam int FIRST = ITERATIONS * s / CORDIC_LATENCY;
    localparam int LAST = ITERATIONS * (s + 1) / CORDIC_LATENCY - 1;

    assign stage_out[s] = iterate(stage_in[s], FIRST, LAST);

    if (s < CORDIC_LATENCY - 1) begin : g_register
      pipe_t q;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          q <= '0;
        end else begin
          q <= stage_out[s];
        end
      end

      assign stage_in[s+1] = q;
      assign busy[s+1] = q.valid;
    end
  end

  // round to 14 bits
  function automatic logic signed [13:0] round_sat(input logic signed [XY_W-1:0] v);
    logic signed [XY_W-3:0] q;
    logic                   up;
    logic signed [XY_W-2:0] r;
    q = v[XY_W-1:2];
    up = v[1] && (v[0] || v[2]);
    r = (XY_W-1)'(q) + (XY_W-1)'(up);
    if (r > 8191) begin
      return 14'sd8191;
    end else if (r < -8192) begin
      return -14'sd8192;
    end else begin
      return r[13:0];
    end
  endfunction

  // output stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_angle <= '0;
      out_cos <= '0;
      out_sin <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= stage_out[CORDIC_LATENCY-1].valid;
      out_angle <= stage_out[CORDIC_LATENCY-1].z;
      out_cos <= round_sat(stage_out[CORDIC_LATENCY-1].x);
      out_sin <= round_sat(stage_out[CORDIC_LATENCY-1].y);
      out_tag <= stage_out[CORDIC_LATENCY-1].tag;
    end
  end

endmodule
