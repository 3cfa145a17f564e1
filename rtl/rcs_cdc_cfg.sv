// Configuration block and commit crossing
module rcs_cdc_cfg (
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          fab_cross_rst_n,
  input  logic          core_down,
  input  logic          fab_down,
  input  logic [5:0]    index,
  input  logic          write,
  input  logic [31:0]   wdata,
  input  logic          commit,
  output logic          block_hit,
  output logic [31:0]   rdata,
  output logic          busy,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  output rcs_pkg::cfg_t cfg,
  input  logic          cfg_take,
  output logic          cfg_taken
);

  import rcs_pkg::*;

  localparam logic [5:0] CFG_INDEX = 6'h02;
  localparam logic [5:0] SF_LOAD_INDEX = 6'h03;
  localparam logic [5:0] HYP_INDEX = 6'h10;
  localparam logic [5:0] GATE_INDEX = 6'h20;
  localparam logic [5:0] DET_INDEX = 6'h30;

  // decode the word index
  logic is_cfg;
  logic is_load;
  logic is_hyp;
  logic is_gate;
  logic is_det;
  logic [5:0] hyp_offset;
  logic [5:0] gate_offset;
  logic [5:0] det_offset;
  logic [LANE_W-1:0] hyp_lane;

  assign hyp_offset = index - HYP_INDEX;
  assign gate_offset = index - GATE_INDEX;
  assign det_offset = index - DET_INDEX;
  assign hyp_lane = hyp_offset[LANE_W:1];

  assign is_cfg = index == CFG_INDEX;
  assign is_load = index == SF_LOAD_INDEX;
  assign is_hyp = index >= HYP_INDEX && index < HYP_INDEX + 6'(2 * LANES);
  assign is_gate = index >= GATE_INDEX && index < GATE_INDEX + 6'(LEVELS);
  assign is_det = index >= DET_INDEX && index < DET_INDEX + 6'(LEVELS);
  assign block_hit = is_cfg || is_load || is_hyp || is_gate || is_det;

  // block registers on fab_clk
  logic [2:0]              first_sym;
  logic [6:0]              nb_prb0;
  logic [9:0]              sfn_load;
  logic [3:0]              sfi_load;
  logic                    load_request;
  logic [LANES-1:0]        marks;
  hyp_t [LANES-1:0]        hyp;
  logic [LEVELS-1:0][23:0] gate_thr;
  logic [LEVELS-1:0][23:0] det_thr;

  logic acknowledge;
  logic clear;

  // open the block's clock for a write, a clear or an acknowledge
  logic block_clk;

  rcs_clock_gate u_block_gate (
    .clk     (fab_clk),
    .enable  (write || clear || acknowledge),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  // No reset reaches these registers asynchronously, because core_clk loads
  // them. A fab reset clears them at a fab_clk edge once no transfer is in
  // flight (clear, below). A write in the last cycle of the clear, which the
  // register file can take as the reset ends, keeps its value.
  always_ff @(posedge block_clk) begin
    if (clear) begin
      first_sym <= '0;
      nb_prb0 <= '0;
      sfn_load <= '0;
      sfi_load <= '0;
      gate_thr <= '0;
      det_thr <= '0;
    end
    if (write) begin
      if (is_cfg) begin
        first_sym <= wdata[2:0];
        nb_prb0 <= wdata[14:8];
      end
      if (is_load) begin
        sfi_load <= wdata[3:0];
        sfn_load <= wdata[13:4];
      end
      if (is_gate)
        gate_thr[gate_offset[3:0]] <= wdata[23:0];
      if (is_det)
        det_thr[det_offset[3:0]] <= wdata[23:0];
    end
  end

  // write each lane's hypothesis
  // Each lane has its own process with a constant index, because Icarus
  // cannot elaborate a variable index into an array of structures on the
  // left-hand side.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hyp
    logic write_lane;

    assign write_lane = write && is_hyp && hyp_lane == LANE_W'(lane);

    always_ff @(posedge block_clk) begin
      if (clear)
        hyp[lane] <= '0;
      if (write_lane) begin
        if (!hyp_offset[0]) begin
          hyp[lane].sfi0 <= wdata[3:0];
          hyp[lane].sfn0 <= wdata[13:4];
          hyp[lane].level <= wdata[19:16];
          hyp[lane].valid <= wdata[31];
        end else begin
          hyp[lane].port <= wdata[1:0];
          hyp[lane].distributed <= wdata[2];
          hyp[lane].nacc4 <= wdata[3];
          hyp[lane].prb_mask <= wdata[9:4];
          hyp[lane].n_id <= wdata[24:16];
        end
      end
    end
  end

  // mark what the core has not taken
  // A write in the cycle of the acknowledge keeps its mark, and so does one
  // in the last cycle of the clear.
  always_ff @(posedge block_clk) begin
    if (clear) begin
      load_request <= 1'b0;
      marks <= '0;
    end
    if (write && is_load)
      load_request <= 1'b1;
    else if (acknowledge)
      load_request <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write && is_hyp && hyp_lane == LANE_W'(lane))
        marks[lane] <= 1'b1;
      else if (acknowledge)
        marks[lane] <= 1'b0;
    end
  end

  // read back
  hyp_t read_hyp;

  assign read_hyp = hyp[hyp_lane];

  always_comb begin
    rdata = '0;
    if (is_cfg) begin
      rdata[2:0] = first_sym;
      rdata[14:8] = nb_prb0;
    end
    if (is_load) begin
      rdata[3:0] = sfi_load;
      rdata[13:4] = sfn_load;
      rdata[31] = load_request;
    end
    if (is_hyp && !hyp_offset[0]) begin
      rdata[3:0] = read_hyp.sfi0;
      rdata[13:4] = read_hyp.sfn0;
      rdata[19:16] = read_hyp.level;
      rdata[31] = read_hyp.valid;
    end
    if (is_hyp && hyp_offset[0]) begin
      rdata[1:0] = read_hyp.port;
      rdata[2] = read_hyp.distributed;
      rdata[3] = read_hyp.nacc4;
      rdata[9:4] = read_hyp.prb_mask;
      rdata[24:16] = read_hyp.n_id;
    end
    if (is_gate)
      rdata[23:0] = gate_thr[gate_offset[3:0]];
    if (is_det)
      rdata[23:0] = det_thr[det_offset[3:0]];
  end

  // note a commit since the register reset
  logic committed;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      committed <= 1'b0;
    else if (commit)
      committed <= 1'b1;
  end

  // keep a commit until the core takes it
  // A core reset sets the commit again once a block has been committed, so
  // the block goes out once more with every mark that the core had not
  // taken. Before the first commit there is nothing to send, and the
  // registers stay writable after power-on. A fab reset drops a commit that
  // has not been sent; one that has been sent goes on (clear_owed).
  logic pending;
  logic request_toggle;
  logic acknowledge_level;
  logic acknowledge_seen;
  logic fab_armed;
  logic in_flight;
  logic send;
  logic acknowledge_toggle;
  logic clear_owed;

  assign in_flight = request_toggle != acknowledge_seen;
  assign send = pending && !core_down && !in_flight;
  assign busy = (pending && !core_down) || clear_owed;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      pending <= 1'b0;
    else if (core_down)
      pending <= pending || committed || commit;
    else if (acknowledge)
      pending <= 1'b0;
    else if (commit)
      pending <= 1'b1;
  end

  // send the commit toggle
  // The toggle and the registers that detect the acknowledge are cleared by
  // the core reset alone (fab_cross_rst_n, taken into fab_clk), together with
  // the core side, so a fab reset never moves them and the two sides stay
  // aligned through it.
  always_ff @(posedge fab_clk or negedge fab_cross_rst_n) begin
    if (!fab_cross_rst_n)
      request_toggle <= 1'b0;
    else if (send)
      request_toggle <= !request_toggle;
  end

  // detect the acknowledge
  rcs_sync u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_cross_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_level)
  );

  // load the edge register from the synchronized level
  always_ff @(posedge fab_clk or negedge fab_cross_rst_n) begin
    if (!fab_cross_rst_n) begin
      fab_armed <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      fab_armed <= 1'b1;
      acknowledge_seen <= acknowledge_level;
    end
  end

  assign acknowledge = fab_armed && acknowledge_level != acknowledge_seen;

  // clear the block after a fab reset
  // fab_down is the fab reset taken at fab_clk edges. The clear waits while a
  // commit is in flight, so that the core takes the whole block, and is owed
  // until then. It looks at a registered copy of in_flight, which a core
  // reset can change only at a clock edge.
  logic flight_seen;
  logic clear_due;

  assign clear_due = fab_down || clear_owed;
  assign clear = clear_due && !flight_seen;

  always_ff @(posedge fab_clk) begin
    flight_seen <= in_flight;
    clear_owed <= clear_due && flight_seen;
  end

  // detect the commit in the core domain
  // Only the core reset clears the core side, so the core takes a commit in
  // flight whatever the fab side does.
  logic request_level;
  logic request_seen;
  logic core_armed;
  logic block_pending;
  logic take_block;

  rcs_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_level)
  );

  assign take_block = cfg_take && block_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      request_seen <= 1'b0;
      block_pending <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      core_armed <= 1'b1;
      request_seen <= request_level;
      if (core_armed && request_level != request_seen)
        block_pending <= 1'b1;
      else if (take_block)
        block_pending <= 1'b0;
      if (take_block)
        acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // clamp the block for the core
  function automatic hyp_t clamp_level(input hyp_t written);
    clamp_level = written;
    if (written.level > 4'd8)
      clamp_level.level = 4'd8;
  endfunction

  hyp_t [LANES-1:0] hyp_clamped;
  cfg_t             block;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clamp
    assign hyp_clamped[lane] = clamp_level(hyp[lane]);
  end

  always_comb begin
    block.first_sym = first_sym > 3'd4 ? 3'd4 : first_sym;
    block.nb_prb0 = nb_prb0;
    block.sf_load = load_request;
    block.sfn_load = sfn_load;
    block.sfi_load = sfi_load;
    block.hyp_new = marks;
    block.hyp = hyp_clamped;
    block.gate_thr = gate_thr;
    block.det_thr = det_thr;
  end

  // load the core copy at the subframe start
  // The copy runs on a clock that the gate opens only for a take, so its
  // flip-flops need no load-enable mux and the take drives a single pin.
  logic take_clk;

  rcs_clock_gate u_clock_gate (
    .clk     (core_clk),
    .enable  (take_block),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg <= '0;
    else
      cfg <= block;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_taken <= 1'b0;
    else
      cfg_taken <= take_block;
  end

endmodule
