// Egress against release 1.0.1
module egress_miter
  import rcs_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic [LANES-1:0]       drain_req,
  input logic [2:0]             drain_first_sym,
  input logic [LANES-1:0][63:0] drain_rd_data,
  input logic                   m_axis_tready
);

  logic [LANES-1:0]  drain_done [2];
  logic [LANES-1:0]  drain_rd_en [2];
  logic [8:0]        drain_rd_addr [2];
  logic              m_axis_tvalid [2];
  logic [31:0]       m_axis_tdata [2];
  logic [LANE_W-1:0] m_axis_tid [2];
  logic              m_axis_tlast [2];

  rcs_egress current (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_req       (drain_req),
    .drain_first_sym (drain_first_sym),
    .drain_done      (drain_done[0]),
    .drain_rd_en     (drain_rd_en[0]),
    .drain_rd_addr   (drain_rd_addr[0]),
    .drain_rd_data   (drain_rd_data),
    .m_axis_tvalid   (m_axis_tvalid[0]),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata[0]),
    .m_axis_tid      (m_axis_tid[0]),
    .m_axis_tlast    (m_axis_tlast[0])
  );

  previous_rcs_egress previous (
    .clk             (clk),
    .rst_n           (rst_n),
    .drain_req       (drain_req),
    .drain_first_sym (drain_first_sym),
    .drain_done      (drain_done[1]),
    .drain_rd_en     (drain_rd_en[1]),
    .drain_rd_addr   (drain_rd_addr[1]),
    .drain_rd_data   (drain_rd_data),
    .m_axis_tvalid   (m_axis_tvalid[1]),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata[1]),
    .m_axis_tid      (m_axis_tid[1]),
    .m_axis_tlast    (m_axis_tlast[1])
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
  // The lanes take the read address with their read enable, and the decoder
  // takes the data with the stream's valid.
  always_comb begin
    assert (drain_done[0] == drain_done[1]);
    assert (drain_rd_en[0] == drain_rd_en[1]);
    if (drain_rd_en[0] != '0) begin
      assert (drain_rd_addr[0] == drain_rd_addr[1]);
    end
    assert (m_axis_tvalid[0] == m_axis_tvalid[1]);
    assert (m_axis_tid[0] == m_axis_tid[1]);
    assert (m_axis_tlast[0] == m_axis_tlast[1]);
    if (m_axis_tvalid[0]) begin
      assert (m_axis_tdata[0] == m_axis_tdata[1]);
    end
  end

  // compare the queue, the reads and the word buffer's control
  localparam int GROUP_COUNT = LANES;

  always_comb begin
    foreach (current.group_mask[g]) begin
      assert (current.group_mask[g] == previous.group_mask[g]);
      assert (current.group_first[g] == previous.group_first[g]);
    end
    assert (current.group_head < GROUP_COUNT);
    assert (current.group_tail < GROUP_COUNT);
    assert (current.group_head == previous.group_head);
    assert (current.group_tail == previous.group_tail);
    assert (current.group_count == previous.group_count);
    assert (current.reading == previous.reading);
    assert (current.read_lane == previous.read_lane);
    assert (current.read_addr == previous.read_addr);
    assert (current.drain_rd_addr == previous.drain_rd_addr);
    assert (current.credits == previous.credits);
    assert (current.stage_valid == previous.stage_valid);
    foreach (current.stage_valid_copy[c]) begin
      assert (current.stage_valid_copy[c] == current.stage_valid[1]);
    end
    assert (current.stage_last == previous.stage_last);
    foreach (current.word_lane[w]) begin
      assert (current.word_lane[w] == previous.word_lane[w]);
      assert (current.word_last[w] == previous.word_last[w]);
    end
    assert (current.word_head == previous.word_head);
    assert (current.word_tail == previous.word_tail);
    assert (current.word_count == previous.word_count);
    assert (current.high_half == previous.high_half);
  end

  // compare the lane numbers and words in flight
  // The current unit loads them only with their valid bit. The word buffer's
  // count and tail are held to the reads in flight.
  logic [1:0] position [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (current.stage_valid[s]) begin
        assert (current.stage_lane[s] == previous.stage_lane[s]);
      end
    end
    if (current.stage_valid[2]) begin
      foreach (current.take_lane[c]) begin
        assert (current.take_lane[c] == previous.take_lane[c]);
      end
    end
    assert (current.word_head < 2'd3);
    assert (current.word_tail == (int'(current.word_head) + int'(current.word_count)) % 3);
    assert (int'(current.credits) == int'(current.word_count) + int'(current.stage_valid[0]) +
            int'(current.stage_valid[1]) + int'(current.stage_valid[2]));
    assert (current.credits <= 2'd3);
    for (int w = 0; w < 3; w++) begin
      position[w] = 2'(w) >= current.word_head ? 2'(w) - current.word_head : 2'(w) + 2'd3 - current.word_head;
      if (position[w] < current.word_count) begin
        assert (current.word_data[w] == previous.word_data[w]);
      end
    end
  end

  // check the half selects of each copy
  // The current unit keeps bit 0 inverted and loads with a beat, and the
  // release loaded in every cycle, from zero after a reset.
  logic [5:0] half_select;

  assign half_select = 6'd1 << {current.word_head, current.high_half};

  always_comb begin
    foreach (current.send_half[c]) begin
      assert ((current.send_half[c] ^ 6'd1) == half_select);
    end
    foreach (previous.send_half[c]) begin
      assert (previous.send_half[c] == half_select ||
              (previous.send_half[c] == '0 && half_select == 6'd1 && previous.word_count == '0));
    end
  end

endmodule
