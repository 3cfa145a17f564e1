// Gold generator register copies
module gold_copies
  import rcs_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         scan_en,
  input logic                         start,
  input logic [GOLD_START_COPIES-1:0] start_copy,
  input logic [6:0]                   nb_prb0,
  input logic [9:0]                   sfn,
  input logic [3:0]                   sfi,
  input hyp_t [LANES-1:0]             hyp
);

  logic                        done;
  logic [LANES-1:0][3:0][35:0] seq;

  rcs_gold u_unit (.*);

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

  // give every start copy the value of start
  // The ingress drives start and its copies from registers that its own
  // proof shows equal in every cycle.
  always_comb begin
    assume (start_copy == {GOLD_START_COPIES{start}});
  end

  // compare each copy with its original
  // scripts/prove_copies.sh writes pairs.svh from copies.txt.
  `include "pairs.svh"

endmodule
