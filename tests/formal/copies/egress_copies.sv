// Egress register copies
module egress_copies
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

  logic [LANES-1:0]  drain_done;
  logic [LANES-1:0]  drain_rd_en;
  logic [8:0]        drain_rd_addr;
  logic              m_axis_tvalid;
  logic [31:0]       m_axis_tdata;
  logic [LANE_W-1:0] m_axis_tid;
  logic              m_axis_tlast;

  rcs_egress u_unit (.*);

  // hold the reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // compare each copy with its original
  // scripts/prove_copies.sh writes pairs.svh from copies.txt.
  `include "pairs.svh"

endmodule
