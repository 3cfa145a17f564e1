// Gold generator against release 1.0.1
module gold_miter
  import rcs_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         scan_en,
  input logic                         start,
  input logic [GOLD_START_COPIES-1:0] start_copy,
  input logic [6:0]                   nb_prb0,
  input logic [9:0]                   sfn,
  input logic [3:0]                   sfi,
  input hyp_t [LANES-1:0]             hyp
);

  logic                        done [2];
  logic [LANES-1:0][3:0][35:0] seq [2];

  rcs_gold current (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .start_copy (start_copy),
    .nb_prb0    (nb_prb0),
    .sfn        (sfn),
    .sfi        (sfi),
    .hyp        (hyp),
    .done       (done[0]),
    .seq        (seq[0])
  );

  previous_rcs_gold previous (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .nb_prb0 (nb_prb0),
    .sfn     (sfn),
    .sfi     (sfi),
    .hyp     (hyp),
    .done    (done[1]),
    .seq     (seq[1])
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

  // tie the start copies to start
  // In rcs_top the ingress drives start with sf_begin and the copies with
  // sf_begin_copy. Each copy is two registers behind the ingress's take, as
  // sf_begin is, on the same clock and reset, so it equals sf_begin in every
  // cycle. The ingress proof asserts this.
  always_comb begin
    assume (start_copy == {GOLD_START_COPIES{start}});
  end

  // compare the outputs
  always_comb begin
    assert (done[0] == done[1]);
    assert (seq[0] == seq[1]);
  end

  // compare the phases and, in a run, the lane's sample and generator state
  // The release loaded the samples and the generator in every idle cycle,
  // and the current unit loads them only from a start on.
  logic running;

  assign running = current.phase != 2'd0;

  always_comb begin
    assert (current.phase == previous.phase);
    assert (current.ready == previous.ready);
    assert (current.ready == !running);
    assert (current.lane < LANES);
    assert (current.lane == previous.lane);
    assert (current.part == previous.part);
    assert (current.phase == 2'd3 || current.part == 2'd0);
    assert (current.run_count == (current.phase == 2'd3));
    foreach (current.run_x1[c]) begin
      assert (current.run_x1[c] == (current.phase == 2'd3));
    end
    foreach (current.run_x2[c]) begin
      assert (current.run_x2[c] == (current.phase == 2'd3));
    end
    foreach (current.aligning[c]) begin
      assert (current.aligning[c] == (current.phase == 2'd2));
    end
    assert (previous.run_count == (previous.phase == 2'd3));
    foreach (previous.run_x1[c]) begin
      assert (previous.run_x1[c] == (previous.phase == 2'd3));
    end
    foreach (previous.run_x2[c]) begin
      assert (previous.run_x2[c] == (previous.phase == 2'd3));
    end
    foreach (previous.aligning[c]) begin
      assert (previous.aligning[c] == (previous.phase == 2'd2));
    end
    foreach (current.lane_copy[c]) begin
      assert (current.lane_copy[c] == current.lane);
    end
    foreach (previous.align_x2[c]) begin
      assert (previous.align_x2[c] == previous.align_x1);
    end
    if (running) begin
      assert (current.prb == previous.prb);
      assert (current.key == previous.key);
      foreach (current.align_copy[c]) begin
        assert (current.align_copy[c] == previous.align_x1);
      end
    end
    if (current.phase == 2'd2 || current.phase == 2'd3) begin
      assert (current.count == previous.count);
      assert (current.x1 == previous.x1);
      assert (current.x2 == previous.x2);
    end
  end

endmodule
