// Gold input watch
module gold_watch
  import rcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [6:0]       nb_prb0,
  input  logic [9:0]       sfn,
  input  logic [3:0]       sfi,
  input  hyp_t [LANES-1:0] hyp,
  output logic             held
);

  typedef struct packed {
    logic [6:0]       nb_prb0;
    logic [9:0]       sfn;
    logic [3:0]       sfi;
    hyp_t [LANES-1:0] hyp;
  } inputs_t;

  inputs_t now;
  inputs_t taken;
  logic    clean;

  assign now = '{nb_prb0, sfn, sfi, hyp};

  // record the inputs at each start
  // held is high while every cycle from the last start up to this one has
  // shown the inputs of that start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      clean <= 1'b0;
    end else if (start) begin
      taken <= now;
      clean <= 1'b1;
    end else if (now != taken) begin
      clean <= 1'b0;
    end
  end

  assign held = clean && now == taken;

endmodule
