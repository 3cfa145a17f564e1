// rcs_top shared types
package rcs_pkg;

  localparam int LANES = 3;
  localparam int LANE_W = $clog2(LANES);
  localparam int LEVELS = 9;
  localparam int CORDIC_LATENCY = 8;
  // register copies of the CORDIC's operation flag, one per slice of its
  // first-stage select
  localparam int CORDIC_ROTATE_COPIES = 6;
  // register copies of the subframe start, one per group of the Gold
  // generator's samples
  localparam int GOLD_START_COPIES = 19;

  // one lane hypothesis
  typedef struct packed {
    logic       valid;
    logic [9:0] sfn0;
    logic [3:0] sfi0;
    logic [3:0] level;
    logic [1:0] port;
    logic       distributed;
    logic       nacc4;
    logic [5:0] prb_mask;
    logic [8:0] n_id;
  } hyp_t;

  // configuration block as taken by the core
  typedef struct packed {
    logic [2:0]                   first_sym;
    logic [6:0]                   nb_prb0;
    logic                         sf_load;
    logic [9:0]                   sfn_load;
    logic [3:0]                   sfi_load;
    logic [LANES-1:0]             hyp_new;
    hyp_t [LANES-1:0]             hyp;
    logic [LEVELS-1:0][23:0]      gate_thr;
    logic [LEVELS-1:0][23:0]      det_thr;
  } cfg_t;

endpackage
