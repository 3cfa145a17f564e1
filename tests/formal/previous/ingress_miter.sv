// Ingress against release 1.0.1
module ingress_miter
  import rcs_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        s_axis_tvalid,
  input logic [31:0] s_axis_tdata,
  input logic [1:0]  s_axis_tuser,
  input cfg_t        cfg,
  input logic        cfg_taken,
  input logic        eng_start,
  input logic        eng_done,
  input logic        eng_rd_en,
  input logic [8:0]  eng_rd_addr
);

  logic                         s_axis_tready [2];
  logic                         cfg_take [2];
  logic                         sf_begin [2];
  logic [GOLD_START_COPIES-1:0] sf_begin_copy;
  logic                         sf_valid [2];
  logic [9:0]                   sf_sfn [2];
  logic [3:0]                   sf_sfi [2];
  logic                         ev_lost [2];
  logic                         ev_dropped [2];
  logic                         buf_ready [2];
  logic                         buf_sf_valid [2];
  logic [9:0]                   buf_sfn [2];
  logic [3:0]                   buf_sfi [2];
  logic [2:0]                   buf_first_sym [2];
  logic                         buf_lost [2];
  logic                         buf_taken [2];
  logic [63:0]                  eng_rd_data [2];

  rcs_ingress current (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready[0]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .cfg           (cfg),
    .cfg_take      (cfg_take[0]),
    .cfg_taken     (cfg_taken),
    .sf_begin      (sf_begin[0]),
    .sf_begin_copy (sf_begin_copy),
    .sf_valid      (sf_valid[0]),
    .sf_sfn        (sf_sfn[0]),
    .sf_sfi        (sf_sfi[0]),
    .ev_lost       (ev_lost[0]),
    .ev_dropped    (ev_dropped[0]),
    .buf_ready     (buf_ready[0]),
    .buf_sf_valid  (buf_sf_valid[0]),
    .buf_sfn       (buf_sfn[0]),
    .buf_sfi       (buf_sfi[0]),
    .buf_first_sym (buf_first_sym[0]),
    .buf_lost      (buf_lost[0]),
    .buf_taken     (buf_taken[0]),
    .eng_start     (eng_start),
    .eng_done      (eng_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (eng_rd_data[0])
  );

  previous_rcs_ingress previous (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready[1]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .cfg           (cfg),
    .cfg_take      (cfg_take[1]),
    .cfg_taken     (cfg_taken),
    .sf_begin      (sf_begin[1]),
    .sf_valid      (sf_valid[1]),
    .sf_sfn        (sf_sfn[1]),
    .sf_sfi        (sf_sfi[1]),
    .ev_lost       (ev_lost[1]),
    .ev_dropped    (ev_dropped[1]),
    .buf_ready     (buf_ready[1]),
    .buf_sf_valid  (buf_sf_valid[1]),
    .buf_sfn       (buf_sfn[1]),
    .buf_sfi       (buf_sfi[1]),
    .buf_first_sym (buf_first_sym[1]),
    .buf_lost      (buf_lost[1]),
    .buf_taken     (buf_taken[1]),
    .eng_start     (eng_start),
    .eng_done      (eng_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (eng_rd_data[1])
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

  // share the read data of the input buffer macros
  // The script cuts the stubs' outputs. The macros' inputs are compared
  // below, so both copies' macros hold the same words and give the same
  // read data.
  always_comb begin
    assume (current.u_ibuf0.dout == previous.u_ibuf0.dout);
    assume (current.u_ibuf1.dout == previous.u_ibuf1.dout);
  end

  // follow each read to the cycle in which the engine takes its word
  logic [1:0] read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], eng_rd_en};
    end
  end

  // compare the outputs and the macros' inputs
  // The engine takes the read data in the second cycle after its read. A
  // macro takes the address with a read or write and the data with a write.
  // Each start copy for the Gold generator must equal sf_begin in every
  // cycle, since the Gold generator's proof assumes it.
  always_comb begin
    assert (s_axis_tready[0] == s_axis_tready[1]);
    assert (cfg_take[0] == cfg_take[1]);
    assert (sf_begin[0] == sf_begin[1]);
    assert (sf_begin_copy == {GOLD_START_COPIES{sf_begin[0]}});
    assert (sf_valid[0] == sf_valid[1]);
    assert (sf_sfn[0] == sf_sfn[1]);
    assert (sf_sfi[0] == sf_sfi[1]);
    assert (ev_lost[0] == ev_lost[1]);
    assert (ev_dropped[0] == ev_dropped[1]);
    assert (buf_ready[0] == buf_ready[1]);
    assert (buf_sf_valid[0] == buf_sf_valid[1]);
    assert (buf_sfn[0] == buf_sfn[1]);
    assert (buf_sfi[0] == buf_sfi[1]);
    assert (buf_first_sym[0] == buf_first_sym[1]);
    assert (buf_lost[0] == buf_lost[1]);
    assert (buf_taken[0] == buf_taken[1]);
    if (read_stage[1]) begin
      assert (eng_rd_data[0] == eng_rd_data[1]);
    end
    assert (current.u_ibuf0.wen == previous.u_ibuf0.wen);
    assert (current.u_ibuf0.ren == previous.u_ibuf0.ren);
    assert (current.u_ibuf1.wen == previous.u_ibuf1.wen);
    assert (current.u_ibuf1.ren == previous.u_ibuf1.ren);
    if (current.u_ibuf0.wen || current.u_ibuf0.ren) begin
      assert (current.u_ibuf0.addr == previous.u_ibuf0.addr);
    end
    if (current.u_ibuf1.wen || current.u_ibuf1.ren) begin
      assert (current.u_ibuf1.addr == previous.u_ibuf1.addr);
    end
    if (current.u_ibuf0.wen) begin
      assert (current.u_ibuf0.din == previous.u_ibuf0.din);
    end
    if (current.u_ibuf1.wen) begin
      assert (current.u_ibuf1.din == previous.u_ibuf1.din);
    end
  end

  // compare the framing state, the beat while valid and the even RE while
  // its pair is open
  always_comb begin
    assert (current.beat_valid == previous.beat_valid);
    assert (current.beat_start == previous.beat_start);
    assert (current.beat_symbol == previous.beat_symbol);
    if (current.beat_valid) begin
      assert (current.beat_i == previous.beat_i);
      assert (current.beat_q == previous.beat_q);
    end
    assert (current.open == previous.open);
    assert (current.waiting == previous.waiting);
    assert (current.re_count == previous.re_count);
    assert (current.symbol == previous.symbol);
    assert (current.word_addr == previous.word_addr);
    assert (current.fill_buf == previous.fill_buf);
    assert (current.engine_busy == previous.engine_busy);
    assert (current.engine_buf == previous.engine_buf);
    assert (current.fresh == previous.fresh);
    assert (current.fresh_symbol == previous.fresh_symbol);
    for (int c = 0; c < 2; c++) begin
      assert (current.fresh_word[c] == previous.fresh_word[c]);
    end
    for (int c = 0; c < 3; c++) begin
      assert (current.fresh_begin_copy[c] == current.fresh);
    end
    if (current.open && current.re_count[0]) begin
      assert (current.even_i == previous.even_i);
      assert (current.even_q == previous.even_q);
    end
  end

  // compare the read pipeline
  // The release registered both macros and the select in every cycle, and
  // the current unit only the macro that was read.
  logic select;

  assign select = current.read_sel_1;

  always_comb begin
    assert (current.read_pending == read_stage[0]);
    if (read_stage[0]) begin
      assert (current.read_sel_1 == previous.read_sel_1);
    end
    if (read_stage[1]) begin
      for (int c = 0; c < 8; c++) begin
        assert (current.read_sel_2[c] == previous.read_sel_2[c]);
      end
      if (current.read_sel_2[0]) begin
        assert (current.read_data[1] == previous.read_data[1]);
      end else begin
        assert (current.read_data[0] == previous.read_data[0]);
      end
    end
  end

endmodule
