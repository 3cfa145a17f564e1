// Interrupt and status registers
module rcs_irq (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      access,
  input  logic [1:0]                access_index,
  input  logic                      access_write,
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,
  input  logic [rcs_pkg::LANES-1:0] ev_decision,
  input  logic [rcs_pkg::LANES-1:0] ev_pass,
  input  logic [rcs_pkg::LANES-1:0] ev_refused,
  input  logic                      ev_lost,
  input  logic                      ev_dropped,
  input  logic                      ev_taken,
  input  logic [rcs_pkg::LANES-1:0] lane_running,
  input  logic [rcs_pkg::LANES-1:0] lane_draining,
  input  logic [rcs_pkg::LANES-1:0] lane_pending,
  input  logic                      sf_valid,
  input  logic [9:0]                sf_sfn,
  input  logic [3:0]                sf_sfi,
  output logic                      irq
);

  import rcs_pkg::*;

  localparam logic [1:0] IRQ_STATUS = 2'd0;
  localparam logic [1:0] IRQ_ENABLE = 2'd1;
  localparam logic [1:0] LANE_STATUS = 2'd2;

  localparam int LOST_BIT = 16;
  localparam int DROPPED_BIT = 17;
  localparam int TAKEN_BIT = 18;

  logic [31:0]      status;
  logic [31:0]      enable;
  logic [LANES-1:0] passed;

  // collect the events in register layout
  logic [31:0] events;

  always_comb begin
    events = '0;
    events[LANES-1:0] = ev_decision;
    events[8 +: LANES] = ev_refused;
    events[LOST_BIT] = ev_lost;
    events[DROPPED_BIT] = ev_dropped;
    events[TAKEN_BIT] = ev_taken;
  end

  // mask of implemented bits
  logic [31:0] implemented;

  always_comb begin
    implemented = '0;
    implemented[LANES-1:0] = '1;
    implemented[8 +: LANES] = '1;
    implemented[LOST_BIT] = 1'b1;
    implemented[DROPPED_BIT] = 1'b1;
    implemented[TAKEN_BIT] = 1'b1;
  end

  // clear on write of 1, an event in the same cycle wins
  logic clear_status;
  logic write_enable;

  assign clear_status = access && access_write && access_index == IRQ_STATUS;
  assign write_enable = access && access_write && access_index == IRQ_ENABLE;

  // open the clock for an event or an access
  logic event_clk;

  rcs_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (access || events != '0),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      enable <= '0;
    end else begin
      if (clear_status)
        status <= (status & ~access_wdata) | events;
      else
        status <= status | events;
      if (write_enable)
        enable <= access_wdata & implemented;
    end
  end

  // raise the interrupt on the free clock
  // It follows the status one edge after an event, when the gate is closed again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= (status & enable) != '0;
  end

  // keep the result of each lane's last decision
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ev_decision[lane])
          passed[lane] <= ev_pass[lane];
      end
    end
  end

  // read back
  always_comb begin
    access_rdata = '0;
    case (access_index)
      IRQ_STATUS: access_rdata = status;
      IRQ_ENABLE: access_rdata = enable;
      LANE_STATUS: begin
        access_rdata[LANES-1:0] = passed;
        access_rdata[8 +: LANES] = lane_running;
        access_rdata[16 +: LANES] = lane_draining;
        access_rdata[24 +: LANES] = lane_pending;
      end
      default: begin
        access_rdata[3:0] = sf_sfi;
        access_rdata[13:4] = sf_sfn;
        access_rdata[31] = sf_valid;
      end
    endcase
  end

endmodule
