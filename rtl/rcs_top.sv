// MPDCCH repetition-combining screener
module rcs_top
  import rcs_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               fab_clk,
  input  logic               fab_rst_n,

  // FFT stream
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic [31:0]        s_axis_tdata,
  input  logic [1:0]         s_axis_tuser,

  // decoder stream
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [31:0]        m_axis_tdata,
  output logic [LANE_W-1:0]  m_axis_tid,
  output logic               m_axis_tlast,

  // decisions and interrupt
  output logic [LANES-1:0]   decision_valid,
  output logic [LANES-1:0]   decision_pass,
  output logic               irq,

  // AHB-Lite slave
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,

  // test
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // The flow stitches the chains and drives scan_out.
  assign scan_out = '0;

  // synchronize the resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  rcs_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  rcs_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fab_rst_sync_n)
  );

  // connect the registers and configuration
  cfg_t             cfg;
  logic             cfg_take;
  logic             cfg_taken;
  logic [LANES-1:0] ev_decision;
  logic [LANES-1:0] ev_pass;
  logic [LANES-1:0] ev_refused;
  logic             ev_lost;
  logic             ev_dropped;
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] lane_draining;
  logic [LANES-1:0] lane_pending;
  logic             sf_valid;
  logic [9:0]       sf_sfn;
  logic [3:0]       sf_sfi;

  assign ev_decision = decision_valid;
  assign ev_pass = decision_valid & decision_pass;

  rcs_regs u_regs (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_async_n (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .cfg              (cfg),
    .cfg_take         (cfg_take),
    .cfg_taken        (cfg_taken),
    .ev_decision      (ev_decision),
    .ev_pass          (ev_pass),
    .ev_refused       (ev_refused),
    .ev_lost          (ev_lost),
    .ev_dropped       (ev_dropped),
    .lane_running     (lane_running),
    .lane_draining    (lane_draining),
    .lane_pending     (lane_pending),
    .sf_valid         (sf_valid),
    .sf_sfn           (sf_sfn),
    .sf_sfi           (sf_sfi),
    .irq              (irq)
  );

  // take the FFT stream into the input buffer
  logic        sf_begin;
  logic [GOLD_START_COPIES-1:0] sf_begin_copy;
  logic        buf_ready;
  logic        buf_sf_valid;
  logic [9:0]  buf_sfn;
  logic [3:0]  buf_sfi;
  logic [2:0]  buf_first_sym;
  logic        buf_lost;
  logic        buf_taken;
  logic        eng_start;
  logic        eng_done;
  logic        eng_rd_en;
  logic [8:0]  eng_rd_addr;
  logic [63:0] eng_rd_data;

  rcs_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .cfg           (cfg),
    .cfg_take      (cfg_take),
    .cfg_taken     (cfg_taken),
    .sf_begin      (sf_begin),
    .sf_begin_copy (sf_begin_copy),
    .sf_valid      (sf_valid),
    .sf_sfn        (sf_sfn),
    .sf_sfi        (sf_sfi),
    .ev_lost       (ev_lost),
    .ev_dropped    (ev_dropped),
    .buf_ready     (buf_ready),
    .buf_sf_valid  (buf_sf_valid),
    .buf_sfn       (buf_sfn),
    .buf_sfi       (buf_sfi),
    .buf_first_sym (buf_first_sym),
    .buf_lost      (buf_lost),
    .buf_taken     (buf_taken),
    .eng_start     (eng_start),
    .eng_done      (eng_done),
    .eng_rd_en     (eng_rd_en),
    .eng_rd_addr   (eng_rd_addr),
    .eng_rd_data   (eng_rd_data)
  );

  // generate the DMRS sequences
  logic                   gold_done;
  logic [LANES-1:0][3:0][35:0] gold_seq;
  hyp_t [LANES-1:0]       gold_hyp;

  rcs_gold u_gold (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (sf_begin),
    .start_copy (sf_begin_copy),
    .nb_prb0    (cfg.nb_prb0),
    .sfn        (sf_sfn),
    .sfi        (sf_sfi),
    .hyp        (gold_hyp),
    .done       (gold_done),
    .seq        (gold_seq)
  );

  // sequence the engine
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_run;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0]        lane_halve;
  logic [LANES-1:0][3:0]   lane_shift;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0][3:0][35:0] lane_seq;
  logic [LANES-1:0]        lane_group_a;
  logic [LANES-1:0]        lane_group_b;
  logic [LANES-1:0]        lane_cover;
  logic [LANES-1:0][5:0]   lane_prb_mask;
  logic [LANES-1:0][23:0]  lane_gate_thr;
  logic [LANES-1:0][23:0]  lane_det_thr;
  logic [6:0]              run_nb_prb0;
  logic [2:0]              run_first_sym;
  logic                    bc_valid;
  logic [4:0]              bc_valid_copy;
  logic [LANES-1:0]        bc_pilot;
  logic [LANES-1:0]        bc_high;
  logic                    bc_dmrs;
  logic [17:0]             bc_pair;
  logic [11:0]             bc_re_i;
  logic [11:0]             bc_re_q;
  logic [8:0]              bc_addr;
  logic                    bc_read;
  logic [(LANES+1)/2-1:0]  bc_rot_select;
  logic                    bc_rot_shift;
  logic [3:0]              bc_symbol;
  logic [1:0]              bc_part;
  logic [2:0]              bc_prb;
  logic [3:0]              bc_carrier;
  logic                    corr_done;
  logic                    det_done;
  logic [LANES-1:0]        drain_done;

  rcs_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .buf_ready      (buf_ready),
    .buf_sf_valid   (buf_sf_valid),
    .buf_sfn        (buf_sfn),
    .buf_sfi        (buf_sfi),
    .buf_first_sym  (buf_first_sym),
    .buf_lost       (buf_lost),
    .buf_taken      (buf_taken),
    .eng_start      (eng_start),
    .eng_done       (eng_done),
    .eng_rd_en      (eng_rd_en),
    .eng_rd_addr    (eng_rd_addr),
    .eng_rd_data    (eng_rd_data),
    .gold_done      (gold_done),
    .gold_seq       (gold_seq),
    .gold_hyp       (gold_hyp),
    .lane_enable    (lane_enable),
    .lane_run       (lane_run),
    .lane_first     (lane_first),
    .lane_halve     (lane_halve),
    .lane_shift     (lane_shift),
    .lane_last      (lane_last),
    .lane_seq       (lane_seq),
    .lane_group_a   (lane_group_a),
    .lane_group_b   (lane_group_b),
    .lane_cover     (lane_cover),
    .lane_prb_mask  (lane_prb_mask),
    .lane_gate_thr  (lane_gate_thr),
    .lane_det_thr   (lane_det_thr),
    .run_nb_prb0    (run_nb_prb0),
    .run_first_sym  (run_first_sym),
    .bc_valid       (bc_valid),
    .bc_valid_copy  (bc_valid_copy),
    .bc_pilot       (bc_pilot),
    .bc_high        (bc_high),
    .bc_dmrs        (bc_dmrs),
    .bc_pair        (bc_pair),
    .bc_re_i        (bc_re_i),
    .bc_re_q        (bc_re_q),
    .bc_addr        (bc_addr),
    .bc_read        (bc_read),
    .bc_rot_select  (bc_rot_select),
    .bc_rot_shift   (bc_rot_shift),
    .bc_symbol      (bc_symbol),
    .bc_part        (bc_part),
    .bc_prb         (bc_prb),
    .bc_carrier     (bc_carrier),
    .corr_done      (corr_done),
    .det_done       (det_done),
    .decision_valid (decision_valid),
    .decision_pass  (decision_pass),
    .drain_done     (drain_done),
    .ev_refused     (ev_refused),
    .lane_running   (lane_running),
    .lane_draining  (lane_draining),
    .lane_pending   (lane_pending)
  );

  // correct phase and frequency
  logic                   cordic_valid;
  logic [CORDIC_ROTATE_COPIES-1:0] cordic_rotate;
  logic signed [15:0]     cordic_x;
  logic signed [15:0]     cordic_y;
  logic [15:0]            cordic_angle;
  logic [7:0]             cordic_tag;
  logic                   cordic_out_valid;
  logic [15:0]            cordic_out_angle;
  logic signed [13:0]     cordic_out_cos;
  logic signed [13:0]     cordic_out_sin;
  logic [7:0]             cordic_out_tag;
  logic [LANES-1:0]       rotation_one;
  logic [LANES-1:0]       rot_write;
  logic [LANES-1:0][28:0] product_i;
  logic [LANES-1:0][28:0] product_q;

  rcs_pilot_corr u_pilot_corr (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .bc_valid         (bc_valid_copy[0]),
    .bc_valid_copy    (bc_valid_copy[1]),
    .bc_valid_field   (bc_valid_copy[4]),
    .bc_pilot         (bc_pilot[0]),
    .bc_symbol        (bc_symbol),
    .bc_prb           (bc_prb),
    .bc_carrier       (bc_carrier),
    .lane_run         (lane_run),
    .lane_first       (lane_first),
    .lane_group_a     (lane_group_a),
    .lane_group_b     (lane_group_b),
    .lane_prb_mask    (lane_prb_mask),
    .lane_gate_thr    (lane_gate_thr),
    .run_first_sym    (run_first_sym),
    .product_i        (product_i),
    .product_q        (product_q),
    .cordic_valid     (cordic_valid),
    .cordic_rotate    (cordic_rotate),
    .cordic_x         (cordic_x),
    .cordic_y         (cordic_y),
    .cordic_angle     (cordic_angle),
    .cordic_tag       (cordic_tag),
    .cordic_out_valid (cordic_out_valid),
    .cordic_out_angle (cordic_out_angle),
    .cordic_out_tag   (cordic_out_tag),
    .rotation_one     (rotation_one),
    .rot_write        (rot_write),
    .corr_done        (corr_done)
  );

  rcs_cordic #(
    .ROTATE_COPIES (CORDIC_ROTATE_COPIES)
  ) u_cordic (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (cordic_valid),
    .in_rotate (cordic_rotate),
    .in_x      (cordic_x),
    .in_y      (cordic_y),
    .in_angle  (cordic_angle),
    .in_tag    (cordic_tag),
    .out_valid (cordic_out_valid),
    .out_angle (cordic_out_angle),
    .out_cos   (cordic_out_cos),
    .out_sin   (cordic_out_sin),
    .out_tag   (cordic_out_tag)
  );

  // combine in the lanes
  logic [LANES-1:0][15:0] sum_i;
  logic [LANES-1:0][15:0] sum_q;
  logic [LANES-1:0]       drain_rd_en;
  logic [8:0]             drain_rd_addr;
  logic [LANES-1:0][63:0] drain_rd_data;

  // Lane i takes copy i/2 of the fields that each lane keeps in several
  // copies. The pilot correlator shares the first copy and the detector
  // the last.
  rcs_lane u_lane0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enable        (lane_enable[0]),
    .run           (lane_run[0]),
    .first         (lane_first[0]),
    .halve         (lane_halve[0]),
    .shift         (lane_shift[0]),
    .seq           (lane_seq[0]),
    .rotation_one  (rotation_one[0]),
    .bc_valid      (bc_valid),
    .bc_pilot      (bc_pilot[0]),
    .bc_high       (bc_high[0]),
    .bc_dmrs       (bc_dmrs),
    .bc_pair       (bc_pair),
    .bc_part       (bc_part),
    .bc_re_i       (bc_re_i),
    .bc_re_q       (bc_re_q),
    .bc_addr       (bc_addr),
    .bc_read       (bc_read),
    .bc_rot_select (bc_rot_select[0]),
    .bc_rot_shift  (bc_rot_shift),
    .rot_write     (rot_write[0]),
    .rot_cos       (cordic_out_cos),
    .rot_sin       (cordic_out_sin),
    .product_i     (product_i[0]),
    .product_q     (product_q[0]),
    .sum_i         (sum_i[0]),
    .sum_q         (sum_q[0]),
    .drain_rd_en   (drain_rd_en[0]),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data[0])
  );

  rcs_lane u_lane1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enable        (lane_enable[1]),
    .run           (lane_run[1]),
    .first         (lane_first[1]),
    .halve         (lane_halve[1]),
    .shift         (lane_shift[1]),
    .seq           (lane_seq[1]),
    .rotation_one  (rotation_one[1]),
    .bc_valid      (bc_valid),
    .bc_pilot      (bc_pilot[1]),
    .bc_high       (bc_high[1]),
    .bc_dmrs       (bc_dmrs),
    .bc_pair       (bc_pair),
    .bc_part       (bc_part),
    .bc_re_i       (bc_re_i),
    .bc_re_q       (bc_re_q),
    .bc_addr       (bc_addr),
    .bc_read       (bc_read),
    .bc_rot_select (bc_rot_select[0]),
    .bc_rot_shift  (bc_rot_shift),
    .rot_write     (rot_write[1]),
    .rot_cos       (cordic_out_cos),
    .rot_sin       (cordic_out_sin),
    .product_i     (product_i[1]),
    .product_q     (product_q[1]),
    .sum_i         (sum_i[1]),
    .sum_q         (sum_q[1]),
    .drain_rd_en   (drain_rd_en[1]),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data[1])
  );

  rcs_lane u_lane2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enable        (lane_enable[2]),
    .run           (lane_run[2]),
    .first         (lane_first[2]),
    .halve         (lane_halve[2]),
    .shift         (lane_shift[2]),
    .seq           (lane_seq[2]),
    .rotation_one  (rotation_one[2]),
    .bc_valid      (bc_valid),
    .bc_pilot      (bc_pilot[2]),
    .bc_high       (bc_high[2]),
    .bc_dmrs       (bc_dmrs),
    .bc_pair       (bc_pair),
    .bc_part       (bc_part),
    .bc_re_i       (bc_re_i),
    .bc_re_q       (bc_re_q),
    .bc_addr       (bc_addr),
    .bc_read       (bc_read),
    .bc_rot_select (bc_rot_select[1]),
    .bc_rot_shift  (bc_rot_shift),
    .rot_write     (rot_write[2]),
    .rot_cos       (cordic_out_cos),
    .rot_sin       (cordic_out_sin),
    .product_i     (product_i[2]),
    .product_q     (product_q[2]),
    .sum_i         (sum_i[2]),
    .sum_q         (sum_q[2]),
    .drain_rd_en   (drain_rd_en[2]),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data[2])
  );

  // detect the pilot energy
  logic [LANES-1:0] drain_req;
  logic [2:0]       drain_first_sym;

  rcs_detector u_detector (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .bc_valid        (bc_valid_copy[2]),
    .bc_valid_copy   (bc_valid_copy[3]),
    .bc_pilot        (bc_pilot[LANES-1]),
    .bc_symbol       (bc_symbol),
    .bc_prb          (bc_prb),
    .bc_carrier      (bc_carrier),
    .lane_run        (lane_run),
    .lane_last       (lane_last),
    .lane_group_a    (lane_group_a),
    .lane_group_b    (lane_group_b),
    .lane_cover      (lane_cover),
    .lane_prb_mask   (lane_prb_mask),
    .lane_det_thr    (lane_det_thr),
    .run_nb_prb0     (run_nb_prb0),
    .run_first_sym   (run_first_sym),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .decision_valid  (decision_valid),
    .decision_pass   (decision_pass),
    .drain_req       (drain_req),
    .drain_first_sym (drain_first_sym),
    .det_done        (det_done)
  );

  // drain to the decoder
  rcs_egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .drain_req       (drain_req),
    .drain_first_sym (drain_first_sym),
    .drain_done      (drain_done),
    .drain_rd_en     (drain_rd_en),
    .drain_rd_addr   (drain_rd_addr),
    .drain_rd_data   (drain_rd_data),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tid      (m_axis_tid),
    .m_axis_tlast    (m_axis_tlast)
  );

endmodule
