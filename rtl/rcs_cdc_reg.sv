// Register access crossing
module rcs_cdc_reg (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_cross_rst_n,
  input  logic        request,
  input  logic [1:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        free,
  output logic        reply,
  output logic [31:0] reply_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        access,
  output logic [1:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // fabric side: launch the request
  // The held access is loaded with the request and the toggle follows one
  // cycle later, so a fab reset that cuts a request sends no toggle. The
  // toggle and the held access are cleared by the core reset alone
  // (fab_cross_rst_n, taken into fab_clk), together with the core side: the
  // core loads them, so a fab reset never moves them.
  logic        launch;
  logic        request_toggle;
  logic [1:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      launch <= 1'b0;
    else
      launch <= request;
  end

  always_ff @(posedge fab_clk or negedge fab_cross_rst_n) begin
    if (!fab_cross_rst_n)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= !request_toggle;
  end

  // hold the access for the core
  logic request_clk;

  rcs_clock_gate u_request_gate (
    .clk     (fab_clk),
    .enable  (request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge fab_cross_rst_n) begin
    if (!fab_cross_rst_n) begin
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else if (request) begin
      held_index <= request_index;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  // core side: detect the request
  logic request_level;
  logic request_seen;
  logic core_armed;

  rcs_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_level)
  );

  // load the edge register from the synchronized level
  // The first cycle after a core reset only loads, so the reset is never
  // taken as a request.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      core_armed <= 1'b1;
      request_seen <= request_level;
    end
  end

  assign access = core_armed && request_level != request_seen;
  assign access_index = held_index;
  assign access_write = held_write;
  assign access_wdata = held_wdata;

  // core side: return the read data
  // The read data have no reset: fab_clk takes them when the reply arrives,
  // so a core reset must not clear them.
  logic        reply_toggle;
  logic [31:0] held_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      reply_toggle <= 1'b0;
    else if (access)
      reply_toggle <= !reply_toggle;
  end

  // hold the read data for the fabric
  logic reply_clk;

  rcs_clock_gate u_reply_gate (
    .clk     (core_clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (access)
      held_rdata <= access_rdata;
  end

  // fabric side: detect the reply
  // These registers are cleared with the toggles by the core reset alone, so
  // after a fab reset the reply of an access in flight still arrives, and the
  // next request waits for it (free).
  logic reply_level;
  logic reply_seen;
  logic fab_armed;

  rcs_sync u_reply_sync (
    .clk   (fab_clk),
    .rst_n (fab_cross_rst_n),
    .d     (reply_toggle),
    .q     (reply_level)
  );

  always_ff @(posedge fab_clk or negedge fab_cross_rst_n) begin
    if (!fab_cross_rst_n) begin
      fab_armed <= 1'b0;
      reply_seen <= 1'b0;
    end else begin
      fab_armed <= 1'b1;
      reply_seen <= reply_level;
    end
  end

  assign reply = fab_armed && reply_level != reply_seen;
  assign reply_rdata = held_rdata;
  assign free = !launch && request_toggle == reply_seen;

endmodule
