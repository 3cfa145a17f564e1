// AHB-Lite register file
module rcs_regs (
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      core_rst_async_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output rcs_pkg::cfg_t             cfg,
  input  logic                      cfg_take,
  output logic                      cfg_taken,
  input  logic [rcs_pkg::LANES-1:0] ev_decision,
  input  logic [rcs_pkg::LANES-1:0] ev_pass,
  input  logic [rcs_pkg::LANES-1:0] ev_refused,
  input  logic                      ev_lost,
  input  logic                      ev_dropped,
  input  logic [rcs_pkg::LANES-1:0] lane_running,
  input  logic [rcs_pkg::LANES-1:0] lane_draining,
  input  logic [rcs_pkg::LANES-1:0] lane_pending,
  input  logic                      sf_valid,
  input  logic [9:0]                sf_sfn,
  input  logic [3:0]                sf_sfi,
  output logic                      irq
);

  localparam logic [31:0] ID_VALUE = 32'h5243_5301;

  localparam logic [5:0] ID_INDEX = 6'h00;
  localparam logic [5:0] COMMIT_INDEX = 6'h01;
  localparam logic [3:0] CORE_PAGE = 4'h1;

  // bring the core reset into the fab_clk domain
  // It clears the fab_clk side of both crossings together with the core side.
  // The fab reset stays in its own domain: no core_clk register and nothing
  // that core_clk loads is cleared by it.
  logic core_seen_n;

  rcs_reset_sync u_core_reset_in_fab (
    .clk        (fab_clk),
    .rst_n      (core_rst_async_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_seen_n)
  );

  // see the core reset as a level on fab_clk
  // The reset synchronizer stretches a short core reset to at least two
  // fab_clk edges, so this level never misses one.
  logic core_down;

  rcs_sync u_core_down_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (!core_seen_n),
    .q     (core_down)
  );

  // see the fab reset as a level that changes only at fab_clk edges
  // The reset asserts at any time, so the registers that core_clk loads are
  // cleared from this copy, which has no reset of its own. Its two stages put
  // the clear at least two edges after the last commit that the reset can
  // let out, so the clear sees that commit in flight.
  logic fab_down;

  rcs_sync u_fab_down_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (!fab_rst_n),
    .q     (fab_down)
  );

  // AHB-Lite slave
  typedef enum logic [2:0] {
    START_0,
    START_1,
    IDLE,
    DATA,
    CORE_WAIT,
    ERROR_1,
    ERROR_2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        address_open;
  logic        accept;
  logic        access_write;
  logic [11:0] access_addr;
  logic        access_word;

  assign address_open = state == START_0 || state == START_1 || state == IDLE || state == ERROR_2;
  assign accept = address_open && ahb_hsel && ahb_hready && ahb_htrans[1];

  // open the access clock for an address or data phase
  logic reply;
  logic access_clk;

  rcs_clock_gate u_access_gate (
    .clk     (fab_clk),
    .enable  (accept || state == DATA || reply),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  // sample the address phase
  always_ff @(posedge access_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_word <= 1'b0;
    end else if (accept) begin
      access_write <= ahb_hwrite;
      access_addr <= ahb_haddr;
      access_word <= ahb_hsize == 3'd2;
    end
  end

  // decode the access
  logic [5:0]  index;
  logic        page_zero;
  logic        aligned;
  logic        is_id;
  logic        is_commit;
  logic        is_block;
  logic        is_core;
  logic        block_hit;
  logic        busy;
  logic [31:0] block_rdata;

  assign index = access_addr[7:2];
  assign page_zero = access_addr[11:8] == 4'h0;
  assign aligned = access_addr[1:0] == 2'b00 && access_word;
  assign is_id = aligned && page_zero && index == ID_INDEX;
  assign is_commit = aligned && page_zero && index == COMMIT_INDEX;
  assign is_block = aligned && page_zero && block_hit;
  assign is_core = aligned && access_addr[11:8] == CORE_PAGE && index < 6'd4;

  // decide the response in the first data cycle
  logic commit_bit;
  logic block_write;
  logic commit;
  logic request;
  logic [31:0] reply_rdata;
  logic link_free;
  logic refuse;

  assign commit_bit = ahb_hwdata[0];
  assign refuse = !(is_id || is_commit || is_block || is_core)
               || (is_commit && access_write && commit_bit && busy)
               || (is_block && access_write && busy)
               || (is_core && core_down);
  assign block_write = state == DATA && is_block && access_write && !busy;
  assign commit = state == DATA && is_commit && access_write && commit_bit && !busy;
  assign request = state == DATA && is_core && !core_down && link_free;

  always_comb begin
    state_next = state;
    case (state)
      START_0: begin
        if (accept)
          state_next = DATA;
        else
          state_next = START_1;
      end
      START_1: begin
        if (accept)
          state_next = DATA;
        else
          state_next = IDLE;
      end
      IDLE: begin
        if (accept)
          state_next = DATA;
      end
      DATA: begin
        if (refuse)
          state_next = ERROR_1;
        else if (is_core && link_free)
          state_next = CORE_WAIT;
        else if (!is_core)
          state_next = IDLE;
      end
      CORE_WAIT: begin
        if (core_down)
          state_next = ERROR_1;
        else if (reply)
          state_next = IDLE;
      end
      ERROR_1: state_next = ERROR_2;
      ERROR_2: begin
        if (accept)
          state_next = DATA;
        else
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // hold ready low through reset and two edges after it
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state <= START_0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == IDLE || state_next == ERROR_2;
      ahb_hresp <= state_next == ERROR_1 || state_next == ERROR_2;
    end
  end

  // return the read data
  always_ff @(posedge access_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == DATA && !access_write && !refuse && !is_core) begin
      if (is_id)
        ahb_hrdata <= ID_VALUE;
      else if (is_commit)
        ahb_hrdata <= {30'd0, core_down, busy};
      else
        ahb_hrdata <= block_rdata;
    end else if (state == CORE_WAIT && reply && !core_down && !access_write) begin
      ahb_hrdata <= reply_rdata;
    end
  end

  // configuration block
  rcs_cdc_cfg u_cdc_cfg (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .fab_cross_rst_n  (core_seen_n),
    .core_down        (core_down),
    .fab_down         (fab_down),
    .index            (index),
    .write            (block_write),
    .wdata            (ahb_hwdata),
    .commit           (commit),
    .block_hit        (block_hit),
    .rdata            (block_rdata),
    .busy             (busy),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .cfg_take         (cfg_take),
    .cfg_taken        (cfg_taken)
  );

  // core-backed registers
  logic        core_access;
  logic [1:0]  core_index;
  logic        core_write;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  // A core-backed access waits in its data phase until the reply of one cut
  // by a fab reset has returned (link_free).
  rcs_cdc_reg u_cdc_reg (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .fab_cross_rst_n (core_seen_n),
    .request         (request),
    .request_index   (index[1:0]),
    .request_write   (access_write),
    .request_wdata   (ahb_hwdata),
    .free            (link_free),
    .reply           (reply),
    .reply_rdata     (reply_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .access          (core_access),
    .access_index    (core_index),
    .access_write    (core_write),
    .access_wdata    (core_wdata),
    .access_rdata    (core_rdata)
  );

  rcs_irq u_irq (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access        (core_access),
    .access_index  (core_index),
    .access_write  (core_write),
    .access_wdata  (core_wdata),
    .access_rdata  (core_rdata),
    .ev_decision   (ev_decision),
    .ev_pass       (ev_pass),
    .ev_refused    (ev_refused),
    .ev_lost       (ev_lost),
    .ev_dropped    (ev_dropped),
    .ev_taken      (cfg_taken),
    .lane_running  (lane_running),
    .lane_draining (lane_draining),
    .lane_pending  (lane_pending),
    .sf_valid      (sf_valid),
    .sf_sfn        (sf_sfn),
    .sf_sfi        (sf_sfi),
    .irq           (irq)
  );

endmodule
