// FFT stream ingress
module rcs_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,
  input  logic [31:0]    s_axis_tdata,
  input  logic [1:0]     s_axis_tuser,
  input  rcs_pkg::cfg_t  cfg,
  output logic           cfg_take,
  input  logic           cfg_taken,
  output logic           sf_begin,
  output logic [rcs_pkg::GOLD_START_COPIES-1:0] sf_begin_copy,
  output logic           sf_valid,
  output logic [9:0]     sf_sfn,
  output logic [3:0]     sf_sfi,
  output logic           ev_lost,
  output logic           ev_dropped,
  output logic           buf_ready,
  output logic           buf_sf_valid,
  output logic [9:0]     buf_sfn,
  output logic [3:0]     buf_sfi,
  output logic [2:0]     buf_first_sym,
  output logic           buf_lost,
  output logic           buf_taken,
  input  logic           eng_start,
  input  logic           eng_done,
  input  logic           eng_rd_en,
  input  logic [8:0]     eng_rd_addr,
  output logic [63:0]    eng_rd_data
);

  localparam logic [6:0] LAST_RE = 7'd71;
  localparam logic [6:0] FULL_SYMBOL = 7'd72;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;

  // accepted beat
  logic        beat_valid;
  logic        beat_start;
  logic        beat_symbol;
  logic [11:0] beat_i;
  logic [11:0] beat_q;

  // subframe in the buffers
  logic        open;
  logic        waiting;
  logic        lost;
  logic        taken;
  logic        fresh;
  logic        fresh_symbol;
  logic        fresh_word [2];
  logic [2:0]  first_sym;
  logic [3:0]  symbol;
  logic [6:0]  re_count;
  logic [8:0]  word_addr;
  logic [11:0] even_i;
  logic [11:0] even_q;
  logic        fill_buf;
  logic        engine_busy;
  logic        engine_buf;

  // copies of the subframe start for the Gold generator
  localparam int FRESH_COPIES = 3;

  logic        fresh_begin_copy [FRESH_COPIES];
  logic        begin_copy [rcs_pkg::GOLD_START_COPIES];
  logic        begin_copy_set;

  // subframe number
  logic        number_valid;
  logic [9:0]  number_sfn;
  logic [3:0]  number_sfi;

  // decode the beat
  logic accept;
  logic start_ok;
  logic stall;
  logic take;
  logic cut;
  logic body;
  logic next_symbol;
  logic in_symbol;
  logic short_symbol;
  logic store;
  logic drop;
  logic store_odd;
  logic closing;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign start_ok = !open && !waiting;
  assign stall = beat_valid && beat_start && !start_ok;
  assign take = beat_valid && beat_start && start_ok;
  assign cut = beat_valid && beat_start && open;
  assign body = beat_valid && !beat_start;
  assign next_symbol = body && open && beat_symbol && re_count == FULL_SYMBOL;
  assign short_symbol = body && open && beat_symbol && re_count != FULL_SYMBOL;
  assign in_symbol = body && open && !beat_symbol && re_count != FULL_SYMBOL;
  assign store = next_symbol || in_symbol;
  assign drop = body && !store;
  assign store_odd = in_symbol && re_count[0];
  assign closing = in_symbol && re_count == LAST_RE && symbol == LAST_SYMBOL;

  assign cfg_take = take;

  // gate the framing clock
  // The gate opens for a beat offered or held, a start copy or event output
  // still set, and the engine's start and done. The ready register stays on
  // the free clock, so it still sees every beat and engine start. The copies
  // for the Gold generator open it too. In the unit they equal fresh and
  // sf_begin, but the clock-gate proof starts from any state.
  logic control_clk;

  always_comb begin
    begin_copy_set = 1'b0;
    for (int c = 0; c < FRESH_COPIES; c++)
      begin_copy_set |= fresh_begin_copy[c];
    for (int c = 0; c < rcs_pkg::GOLD_START_COPIES; c++)
      begin_copy_set |= begin_copy[c];
  end

  rcs_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (accept || beat_valid || fresh || fresh_symbol || fresh_word[0] || fresh_word[1] ||
              sf_begin || begin_copy_set || ev_lost || ev_dropped || eng_start || eng_done),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // hold the beat until it is taken
  // Only a subframe start waits here, until no subframe waits for the engine.
  // An early start therefore closes the open subframe as lost and takes its
  // block only after the engine has started the lost one. Ready drops for
  // every start beat, so nothing arrives behind a waiting start, and the
  // cycle after a start has no beat while the new block settles.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_symbol <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
      beat_start <= s_axis_tuser[1];
      beat_symbol <= s_axis_tuser[0];
    end else if (!stall) begin
      beat_valid <= 1'b0;
    end
  end

  // take the RE without reset
  // Its fields are read only while the beat is valid.
  always_ff @(posedge control_clk) begin
    if (accept) begin
      beat_i <= s_axis_tdata[11:0];
      beat_q <= s_axis_tdata[27:16];
    end
  end

  // drive ready one cycle ahead
  // The framing decodes a beat one cycle after it is accepted, so ready
  // also decodes the accepted beat against the state that the held beat
  // leaves. A beat that closes the subframe, or loses it at a short symbol,
  // then drops ready at once, and no start beat can follow it in before
  // the engine has taken the subframe.
  logic       pending_start;
  logic       waiting_next;
  logic       open_after;
  logic [6:0] count_after;
  logic [3:0] symbol_after;
  logic       closing_ahead;
  logic       short_ahead;

  assign pending_start = accept ? s_axis_tuser[1] : stall;
  assign waiting_next = (waiting && !eng_start) || closing || cut || short_symbol;

  assign open_after = take || (open && !cut && !short_symbol && !closing);
  assign count_after = take || next_symbol ? 7'd1 : in_symbol ? re_count + 7'd1 : re_count;
  assign symbol_after = next_symbol ? symbol + 4'd1 : symbol;
  assign closing_ahead = accept && s_axis_tuser == 2'b00 && open_after && count_after == LAST_RE &&
                         symbol_after == LAST_SYMBOL;
  assign short_ahead = accept && s_axis_tuser == 2'b01 && open_after && count_after != FULL_SYMBOL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= !pending_start && !waiting_next && !closing_ahead && !short_ahead;
  end

  // track the open subframe
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      waiting <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (take) begin
        open <= 1'b1;
        lost <= 1'b0;
      end else if (cut || short_symbol) begin
        open <= 1'b0;
        lost <= 1'b1;
      end else if (closing) begin
        open <= 1'b0;
      end
      waiting <= waiting_next;
    end
  end

  // copy the subframe start for each group of loads
  // The word address takes two copies, split between bits 4 and 5.
  (* keep *)
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      fresh_symbol <= 1'b0;
      for (int c = 0; c < 2; c++)
        fresh_word[c] <= 1'b0;
    end else begin
      fresh <= take;
      fresh_symbol <= take;
      for (int c = 0; c < 2; c++)
        fresh_word[c] <= take;
    end
  end

  // count symbols and REs
  logic [8:0] start_word;
  logic [8:0] next_word;

  assign start_word = {1'b0, cfg.first_sym, 5'd0} + {4'd0, cfg.first_sym, 2'd0};
  assign next_word = word_addr + 9'd1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sym <= '0;
      taken <= 1'b0;
      symbol <= '0;
      re_count <= '0;
      word_addr <= '0;
    end else begin
      if (take) begin
        re_count <= 7'd1;
      end else if (next_symbol) begin
        re_count <= 7'd1;
      end else if (in_symbol) begin
        re_count <= re_count + 7'd1;
      end
      if (fresh) begin
        first_sym <= cfg.first_sym;
        taken <= cfg_taken;
      end
      if (fresh_symbol)
        symbol <= {1'b0, cfg.first_sym};
      else if (next_symbol)
        symbol <= symbol + 4'd1;
      for (int b = 0; b < 9; b++) begin
        if (fresh_word[b / 5])
          word_addr[b] <= start_word[b];
        else if (store_odd)
          word_addr[b] <= next_word[b];
      end
    end
  end

  // keep the even RE of each pair
  // Each pair's even RE is written before its odd RE stores the word, so it
  // needs no reset.
  always_ff @(posedge control_clk) begin
    if (take || next_symbol || (in_symbol && !re_count[0])) begin
      even_i <= beat_i;
      even_q <= beat_q;
    end
  end

  // copy the subframe start for the Gold generator's samples
  // The start copies load from copies of fresh, since a load on fresh for
  // each would take it over the fanout bound. Both kinds are unpacked
  // arrays, because synthesis merges equal bits of one packed register
  // whatever their keep.
  (* keep *)
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < FRESH_COPIES; c++)
        fresh_begin_copy[c] <= 1'b0;
      for (int c = 0; c < rcs_pkg::GOLD_START_COPIES; c++)
        begin_copy[c] <= 1'b0;
    end else begin
      for (int c = 0; c < FRESH_COPIES; c++)
        fresh_begin_copy[c] <= take;
      for (int c = 0; c < rcs_pkg::GOLD_START_COPIES; c++)
        begin_copy[c] <= fresh_begin_copy[c * FRESH_COPIES / rcs_pkg::GOLD_START_COPIES];
    end
  end

  for (genvar c = 0; c < rcs_pkg::GOLD_START_COPIES; c++) begin : g_begin_copy
    assign sf_begin_copy[c] = begin_copy[c];
  end

  // number the subframes
  logic       load_number;
  logic       step_number;
  logic [3:0] now_sfi;

  assign load_number = fresh && cfg_taken && cfg.sf_load;
  assign step_number = fresh && number_valid;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_valid <= 1'b0;
      number_sfn <= '0;
      sf_begin <= 1'b0;
    end else begin
      sf_begin <= fresh;
      if (load_number) begin
        number_valid <= 1'b1;
        number_sfn <= cfg.sfn_load;
      end else if (step_number && number_sfi >= 4'd9) begin
        number_sfn <= number_sfn + 10'd1;
      end
    end
  end

  // count sfi in two copies
  // The Gold generator loads sfi with about a dozen pins per bit, so sf_sfi
  // comes from its own copy and the engine and the count use the other.
  // Both carry keep, because synthesis merges a plain register into an
  // identical kept one.
  (* keep *)
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      number_sfi <= '0;
      now_sfi <= '0;
    end else if (load_number) begin
      number_sfi <= cfg.sfi_load;
      now_sfi <= cfg.sfi_load;
    end else if (step_number) begin
      if (number_sfi >= 4'd9) begin
        number_sfi <= 4'd0;
        now_sfi <= 4'd0;
      end else begin
        number_sfi <= number_sfi + 4'd1;
        now_sfi <= number_sfi + 4'd1;
      end
    end
  end

  assign sf_valid = number_valid;
  assign sf_sfn = number_sfn;
  assign sf_sfi = now_sfi;

  // report framing errors
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lost <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      ev_lost <= cut || short_symbol;
      ev_dropped <= drop;
    end
  end

  // hand the waiting subframe to the engine
  // No start is taken while a subframe waits, so the number and block fields
  // of the last start still describe the waiting subframe.
  assign buf_ready = waiting;
  assign buf_sf_valid = number_valid;
  assign buf_sfn = number_sfn;
  assign buf_sfi = number_sfi;
  assign buf_first_sym = first_sym;
  assign buf_lost = lost;
  assign buf_taken = taken;

  // assign the buffers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      engine_busy <= 1'b0;
      engine_buf <= 1'b0;
    end else begin
      if (take)
        fill_buf <= engine_busy ? !engine_buf : !fill_buf;
      if (eng_start) begin
        engine_busy <= 1'b1;
        engine_buf <= fill_buf;
      end else if (eng_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // access the two halves of the input buffer
  logic        read_buf;
  logic [63:0] write_data;
  logic [1:0]  mem_wen;
  logic [1:0]  mem_ren;
  logic [8:0]  mem_addr [2];
  logic [63:0] mem_dout [2];
  logic [63:0] read_data [2];

  // store each component in the low 12 bits of its field
  // The top four bits are written as zeros and the sign is extended on the
  // read side, because replicating the sign bits here made each sign
  // register drive over twenty pins of the two macros.
  assign read_buf = eng_start ? fill_buf : engine_buf;
  assign write_data = {4'b0, beat_q, 4'b0, beat_i, 4'b0, even_q, 4'b0, even_i};

  assign mem_wen[0] = store_odd && !fill_buf;
  assign mem_wen[1] = store_odd && fill_buf;
  assign mem_ren[0] = eng_rd_en && !read_buf;
  assign mem_ren[1] = eng_rd_en && read_buf;
  assign mem_addr[0] = (open && !fill_buf) ? word_addr : eng_rd_addr;
  assign mem_addr[1] = (open && fill_buf) ? word_addr : eng_rd_addr;

  rcs_sram_512x64 u_ibuf0 (
    .clk  (clk),
    .wen  (mem_wen[0]),
    .ren  (mem_ren[0]),
    .addr (mem_addr[0]),
    .din  (write_data),
    .dout (mem_dout[0])
  );

  rcs_sram_512x64 u_ibuf1 (
    .clk  (clk),
    .wen  (mem_wen[1]),
    .ren  (mem_ren[1]),
    .addr (mem_addr[1]),
    .din  (write_data),
    .dout (mem_dout[1])
  );

  // register the read data at each macro
  // The macro output arrives late in the cycle, so each macro has its own
  // register and the select follows the registers. The select is copied so
  // that no copy drives more than a byte of the mux.
  localparam int SELECT_COPIES = 8;

  logic read_pending;
  logic read_sel_1;
  logic read_sel_2 [SELECT_COPIES];
  logic read_clk;
  logic bank_load [2];

  assign bank_load[0] = read_pending && !read_sel_1;
  assign bank_load[1] = read_pending && read_sel_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= eng_rd_en;
  end

  // gate the select and each macro's data register
  rcs_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (eng_rd_en || read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // The engine takes a word only in the second cycle after its read, so each
  // data register loads only from the macro that was read and needs no reset.
  for (genvar m = 0; m < 2; m++) begin : g_bank
    logic        bank_clk;
    logic [63:0] data;

    rcs_clock_gate u_bank_gate (
      .clk     (clk),
      .enable  (bank_load[m]),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (bank_load[m])
        data <= mem_dout[m];
    end

    assign read_data[m] = data;
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_sel_1 <= 1'b0;
    else if (eng_rd_en)
      read_sel_1 <= read_buf;
  end

  (* keep *)
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < SELECT_COPIES; c++)
        read_sel_2[c] <= 1'b0;
    end else if (read_pending) begin
      for (int c = 0; c < SELECT_COPIES; c++)
        read_sel_2[c] <= read_sel_1;
    end
  end

  // select the half and extend each component's sign
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (b % 16 < 12)
        eng_rd_data[b] = read_sel_2[b / 8] ? read_data[1][b] : read_data[0][b];
      else
        eng_rd_data[b] = read_sel_2[b / 8] ? read_data[1][b - b % 16 + 11] : read_data[0][b - b % 16 + 11];
    end
  end

endmodule
