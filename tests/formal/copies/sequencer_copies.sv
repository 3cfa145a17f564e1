// Sequencer register copies
module sequencer_copies
  import rcs_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input cfg_t                        cfg,
  input logic                        buf_ready,
  input logic                        buf_sf_valid,
  input logic [9:0]                  buf_sfn,
  input logic [3:0]                  buf_sfi,
  input logic [2:0]                  buf_first_sym,
  input logic                        buf_lost,
  input logic                        buf_taken,
  input logic [63:0]                 eng_rd_data,
  input logic                        gold_done,
  input logic [LANES-1:0][3:0][35:0] gold_seq,
  input logic                        corr_done,
  input logic                        det_done,
  input logic [LANES-1:0]            decision_valid,
  input logic [LANES-1:0]            decision_pass,
  input logic [LANES-1:0]            drain_done
);

  logic                        eng_start;
  logic                        eng_done;
  logic                        eng_rd_en;
  logic [8:0]                  eng_rd_addr;
  hyp_t [LANES-1:0]            gold_hyp;
  logic [LANES-1:0]            lane_enable;
  logic [LANES-1:0]            lane_run;
  logic [LANES-1:0]            lane_first;
  logic [LANES-1:0]            lane_halve;
  logic [LANES-1:0][3:0]       lane_shift;
  logic [LANES-1:0]            lane_last;
  logic [LANES-1:0][3:0][35:0] lane_seq;
  logic [LANES-1:0]            lane_group_a;
  logic [LANES-1:0]            lane_group_b;
  logic [LANES-1:0]            lane_cover;
  logic [LANES-1:0][5:0]       lane_prb_mask;
  logic [LANES-1:0][23:0]      lane_gate_thr;
  logic [LANES-1:0][23:0]      lane_det_thr;
  logic [6:0]                  run_nb_prb0;
  logic [2:0]                  run_first_sym;
  logic                        bc_valid;
  logic [4:0]                  bc_valid_copy;
  logic [LANES-1:0]            bc_pilot;
  logic [LANES-1:0]            bc_high;
  logic                        bc_dmrs;
  logic [17:0]                 bc_pair;
  logic [11:0]                 bc_re_i;
  logic [11:0]                 bc_re_q;
  logic [8:0]                  bc_addr;
  logic                        bc_read;
  logic [(LANES+1)/2-1:0]      bc_rot_select;
  logic                        bc_rot_shift;
  logic [3:0]                  bc_symbol;
  logic [1:0]                  bc_part;
  logic [2:0]                  bc_prb;
  logic [3:0]                  bc_carrier;
  logic [LANES-1:0]            ev_refused;
  logic [LANES-1:0]            lane_running;
  logic [LANES-1:0]            lane_draining;
  logic [LANES-1:0]            lane_pending;

  rcs_sequencer u_unit (.*);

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
