// Decoder stream egress
module rcs_egress (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [rcs_pkg::LANES-1:0]         drain_req,
  input  logic [2:0]                        drain_first_sym,
  output logic [rcs_pkg::LANES-1:0]         drain_done,
  output logic [rcs_pkg::LANES-1:0]         drain_rd_en,
  output logic [8:0]                        drain_rd_addr,
  input  logic [rcs_pkg::LANES-1:0][63:0]   drain_rd_data,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [31:0]                       m_axis_tdata,
  output logic [rcs_pkg::LANE_W-1:0]        m_axis_tid,
  output logic                              m_axis_tlast
);

  import rcs_pkg::*;

  localparam logic [8:0] LAST_WORD = 9'd503;

  // Each lane is queued at most once, because a draining lane refuses a new
  // hypothesis, so one group per lane always suffices.
  localparam int GROUPS = LANES;
  localparam int GROUP_W = $clog2(GROUPS);

  // Three words cover the five cycles from a read decision to the word
  // leaving, so a drain runs at one beat per cycle.
  localparam int WORDS = 3;

  // Each copy of a data select drives at most this many bits, to keep every
  // select register below 16 loads.
  localparam int SLICE = 11;
  localparam int TAKE_COPIES = (64 + SLICE - 1) / SLICE;
  localparam int SEND_COPIES = (32 + SLICE - 1) / SLICE;

  // gated unit clock
  logic gclk;

  // queue the requests of each decision cycle as one group
  logic [LANES-1:0]   group_mask [GROUPS];
  logic [2:0]         group_first [GROUPS];
  logic [GROUP_W-1:0] group_head;
  logic [GROUP_W-1:0] group_tail;
  logic [GROUP_W:0]   group_count;

  // drain being read
  logic               reading;
  logic [LANE_W-1:0]  read_lane;
  logic [8:0]         read_addr;

  // pick the lowest lane of the oldest group
  logic               begin_drain;
  logic [LANE_W-1:0]  next_lane;
  logic [LANES-1:0]   next_onehot;
  logic [LANES-1:0]   head_left;
  logic               head_empty;

  always_comb begin
    next_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (group_mask[group_head][lane])
        next_lane = LANE_W'(lane);
    end
  end

  assign next_onehot = LANES'(1) << next_lane;
  assign head_left = group_mask[group_head] & ~next_onehot;
  assign head_empty = head_left == '0;
  assign begin_drain = !reading && group_count != '0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_mask[group] <= '0;
        group_first[group] <= '0;
      end
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else begin
      if (begin_drain)
        group_mask[group_head] <= head_left;
      if (drain_req != '0) begin
        group_mask[group_tail] <= drain_req;
        group_first[group_tail] <= drain_first_sym;
        group_tail <= group_tail == GROUP_W'(GROUPS - 1) ? '0 : group_tail + GROUP_W'(1);
      end
      if (begin_drain && head_empty)
        group_head <= group_head == GROUP_W'(GROUPS - 1) ? '0 : group_head + GROUP_W'(1);
      group_count <= group_count + (GROUP_W+1)'(drain_req != '0) - (GROUP_W+1)'(begin_drain && head_empty);
    end
  end

  // word buffer
  logic [63:0]        word_data [WORDS];
  logic [LANE_W-1:0]  word_lane [WORDS];
  logic               word_last [WORDS];
  logic [1:0]         word_head;
  logic [1:0]         word_tail;
  logic [1:0]         word_count;
  logic               high_half;

  // credits for words read and not yet sent
  logic [1:0]         credits;
  logic               beat_out;
  logic               word_out;
  logic               issue;
  logic [LANE_W-1:0]  stage_lane [3];
  logic [2:0]         stage_valid;
  logic [2:0]         stage_last;

  // copies of the second stage's valid bit, one per two lane select copies
  localparam int VALID_COPIES = 3;

  logic               stage_valid_copy [VALID_COPIES];
  logic               valid_copy_set;

  assign beat_out = m_axis_tvalid && m_axis_tready;
  assign word_out = beat_out && high_half;
  assign issue = reading && (credits != 2'(WORDS) || word_out);

  // gate the unit clock
  // The gate opens for a request, a queued or running drain, a read or word
  // in flight, a done pulse to clear and a beat taken. Under back-pressure
  // with nothing in flight it stays closed, and the held word and its valid
  // are registers that keep their value. The valid copies open it too. In
  // the unit they equal stage_valid[1], but the clock-gate proof starts from
  // any state.
  always_comb begin
    valid_copy_set = 1'b0;
    for (int c = 0; c < VALID_COPIES; c++)
      valid_copy_set |= stage_valid_copy[c];
  end

  rcs_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (drain_req != '0 || group_count != '0 || reading || stage_valid != '0 || stage_last != '0 ||
              valid_copy_set || drain_rd_en != '0 || drain_done != '0 || beat_out),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read one word for two beats

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lane <= '0;
      read_addr <= '0;
      drain_rd_en <= '0;
      drain_rd_addr <= '0;
      credits <= '0;
    end else begin
      if (begin_drain) begin
        reading <= 1'b1;
        read_lane <= next_lane;
        read_addr <= {1'b0, group_first[group_head], 5'd0} + {4'd0, group_first[group_head], 2'd0};
      end else if (issue) begin
        read_addr <= read_addr + 9'd1;
        if (read_addr == LAST_WORD)
          reading <= 1'b0;
      end
      drain_rd_en <= issue ? LANES'(1) << read_lane : '0;
      if (issue)
        drain_rd_addr <= read_addr;
      credits <= credits + 2'(issue) - 2'(word_out);
    end
  end

  // follow each read to its data
  // The valid bits carry keep, because synthesis merges a plain register
  // into an identical kept copy.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_last <= {stage_last[1:0], issue && read_addr == LAST_WORD};
    end
  end

  // move each lane number with its valid bit
  // A lane number is read only in a valid stage, so it needs no reset.
  always_ff @(posedge gclk) begin
    if (issue)
      stage_lane[0] <= read_lane;
    if (stage_valid[0])
      stage_lane[1] <= stage_lane[0];
    if (stage_valid[1])
      stage_lane[2] <= stage_lane[1];
  end

  // copy the valid bit of the second stage
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < VALID_COPIES; c++)
        stage_valid_copy[c] <= 1'b0;
    end else begin
      for (int c = 0; c < VALID_COPIES; c++)
        stage_valid_copy[c] <= stage_valid[0];
    end
  end

  // copy the lane select of the returning word
  logic [LANES-1:0] take_lane [TAKE_COPIES];

  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < TAKE_COPIES; c++)
        take_lane[c] <= '0;
    end else begin
      for (int c = 0; c < TAKE_COPIES; c++)
        if (stage_valid_copy[c * VALID_COPIES / TAKE_COPIES])
          take_lane[c] <= LANES'(1) << stage_lane[1];
    end
  end

  // pick the returning word
  logic [63:0] take_data;
  logic [63:0] lane_data;

  always_comb begin
    take_data = '0;
    lane_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data = drain_rd_data[lane];
      for (int b = 0; b < 64; b++)
        take_data[b] = take_data[b] | (take_lane[b / SLICE][lane] & lane_data[b]);
    end
  end

  // store the returning word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < WORDS; word++) begin
        word_lane[word] <= '0;
        word_last[word] <= 1'b0;
      end
      word_tail <= '0;
    end else if (stage_valid[2]) begin
      word_lane[word_tail] <= stage_lane[2];
      word_last[word_tail] <= stage_last[2];
      word_tail <= word_tail == 2'(WORDS - 1) ? 2'd0 : word_tail + 2'd1;
    end
  end

  // store the word's data without reset
  // The decoder reads the data only with m_axis_tvalid, which follows the
  // word count, so a word is always written before it is sent.
  always_ff @(posedge gclk) begin
    if (stage_valid[2])
      word_data[word_tail] <= take_data;
  end

  // send the low half, then the high half
  logic       next_high;
  logic [1:0] next_head;

  assign next_high = beat_out ? !high_half : high_half;
  assign next_head = !word_out ? word_head : word_head == 2'(WORDS - 1) ? 2'd0 : word_head + 2'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= '0;
      word_count <= '0;
      high_half <= 1'b0;
      drain_done <= '0;
    end else begin
      high_half <= next_high;
      word_head <= next_head;
      word_count <= word_count + 2'(stage_valid[2]) - 2'(word_out);
      drain_done <= (word_out && word_last[word_head]) ? LANES'(1) << word_lane[word_head] : '0;
    end
  end

  // copy the half select of the word being sent, one bit per word and half
  logic [2*WORDS-1:0] send_half [SEND_COPIES];

  // Load the select only with a beat taken, since only a beat moves the word
  // head or the half. Bit 0, the first word's low half, is kept inverted so
  // that the select of the reset state is all zeros. A simulation that starts
  // with the reset already low gives no reset edge, and behind a closed gate
  // the registers keep their initial zeros.
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SEND_COPIES; c++)
        send_half[c] <= '0;
    end else if (beat_out) begin
      for (int c = 0; c < SEND_COPIES; c++)
        send_half[c] <= ((2*WORDS)'(1) << {next_head, next_high}) ^ (2*WORDS)'(1);
    end
  end

  always_comb begin
    m_axis_tdata = '0;
    for (int b = 0; b < 32; b++) begin
      for (int word = 0; word < WORDS; word++) begin
        m_axis_tdata[b] = m_axis_tdata[b]
                        | ((send_half[b / SLICE][2*word] ^ (word == 0)) & word_data[word][b])
                        | (send_half[b / SLICE][2*word + 1] & word_data[word][b + 32]);
      end
    end
  end

  assign m_axis_tvalid = word_count != '0;
  assign m_axis_tid = word_lane[word_head];
  assign m_axis_tlast = high_half && word_last[word_head];

endmodule
