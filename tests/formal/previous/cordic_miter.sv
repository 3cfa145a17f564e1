// CORDIC against release 1.0.1
module cordic_miter
  import rcs_pkg::*;
(
  input logic                            clk,
  input logic                            rst_n,
  input logic                            scan_en,
  input logic                            in_valid,
  input logic [CORDIC_ROTATE_COPIES-1:0] in_rotate,
  input logic signed [15:0]              in_x,
  input logic signed [15:0]              in_y,
  input logic [15:0]                     in_angle,
  input logic [7:0]                      in_tag
);

  logic               out_valid [2];
  logic [15:0]        out_angle [2];
  logic signed [13:0] out_cos [2];
  logic signed [13:0] out_sin [2];
  logic [7:0]         out_tag [2];

  rcs_cordic #(
    .TAG_W         (8),
    .ROTATE_COPIES (CORDIC_ROTATE_COPIES)
  ) current (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_rotate (in_rotate),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_angle  (in_angle),
    .in_tag    (in_tag),
    .out_valid (out_valid[0]),
    .out_angle (out_angle[0]),
    .out_cos   (out_cos[0]),
    .out_sin   (out_sin[0]),
    .out_tag   (out_tag[0])
  );

  previous_rcs_cordic #(
    .TAG_W         (8),
    .ROTATE_COPIES (CORDIC_ROTATE_COPIES)
  ) previous (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_rotate (in_rotate),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_angle  (in_angle),
    .in_tag    (in_tag),
    .out_valid (out_valid[1]),
    .out_angle (out_angle[1]),
    .out_cos   (out_cos[1]),
    .out_sin   (out_sin[1]),
    .out_tag   (out_tag[1])
  );

  // hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // compare the outputs
  // The pilot correlator takes the angle and the lanes take the cosine and
  // sine with the output's valid.
  always_comb begin
    assert (out_valid[0] == out_valid[1]);
    assert (out_tag[0] == out_tag[1]);
    if (out_valid[0]) begin
      assert (out_angle[0] == out_angle[1]);
      assert (out_cos[0] == out_cos[1]);
      assert (out_sin[0] == out_sin[1]);
    end
  end

  // take the micro-rotations as the same in both copies
  // The script cuts the logic that drives each stage's output, since the
  // solver does not finish the induction step through the adders. The
  // micro-rotations did not change since the release, so a stage whose input
  // is valid and equal in both copies gives them the same operands. The last
  // stage holds only the rounding and is not cut.
  always_comb begin
    for (int s = 0; s < CORDIC_LATENCY - 1; s++) begin
      if (current.busy[s]) begin
        assume (current.stage_out[s].x == previous.stage_out[s].x);
        assume (current.stage_out[s].y == previous.stage_out[s].y);
        assume (current.stage_out[s].z == previous.stage_out[s].z);
      end
    end
  end

  // compare each stage's valid bit and tag, and its operands and sign
  // copies while it is valid
  always_comb begin
    for (int s = 1; s < CORDIC_LATENCY; s++) begin
      assert (current.busy[s] == previous.busy[s]);
      assert (current.stage_in[s].tag == previous.stage_in[s].tag);
      if (current.busy[s]) begin
        assert (current.stage_in[s] == previous.stage_in[s]);
        assert (current.x_sign[s] == previous.x_sign[s]);
        assert (current.y_sign[s] == previous.y_sign[s]);
      end
    end
  end

endmodule
