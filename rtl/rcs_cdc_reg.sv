// Register access crossing
module rcs_cdc_reg (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        request,
  input  logic [1:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        reply,
  output logic [31:0] reply_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic [1:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // fabric side: launch the request
  logic        request_toggle;
  logic [1:0]  held_index;
  logic        held_write;
  logic [31:0] held_wdata;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_toggle <= 1'b0;
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else if (request) begin
      request_toggle <= !request_toggle;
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
  // The first cycle after a reset only loads, so a reset of either side is
  // never taken as a request.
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
  logic        reply_toggle;
  logic [31:0] held_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_toggle <= 1'b0;
      held_rdata <= '0;
    end else if (access) begin
      reply_toggle <= !reply_toggle;
      held_rdata <= access_rdata;
    end
  end

  // fabric side: detect the reply
  logic reply_level;
  logic reply_seen;
  logic fab_armed;

  rcs_sync u_reply_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (reply_toggle),
    .q     (reply_level)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_armed <= 1'b0;
      reply_seen <= 1'b0;
    end else begin
      fab_armed <= 1'b1;
      reply_seen <= reply_level;
    end
  end

  assign reply = fab_armed && reply_level != reply_seen;
  assign reply_rdata = held_rdata;

endmodule
