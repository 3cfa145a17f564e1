// Register file against release 1.0.1
module regs_miter
  import rcs_pkg::*;
(
  input logic                  fab_clk,
  input logic                  fab_rst_n,
  input logic                  core_clk,
  input logic                  core_rst_n,
  input logic                  core_rst_async_n,
  input logic                  test_mode,
  input logic                  scan_en,
  input logic                  ahb_hsel,
  input logic [11:0]           ahb_haddr,
  input logic [1:0]            ahb_htrans,
  input logic                  ahb_hwrite,
  input logic [2:0]            ahb_hsize,
  input logic [31:0]           ahb_hwdata,
  input logic                  ahb_hready,
  input logic                  cfg_take,
  input logic [LANES-1:0]      ev_decision,
  input logic [LANES-1:0]      ev_pass,
  input logic [LANES-1:0]      ev_refused,
  input logic                  ev_lost,
  input logic                  ev_dropped,
  input logic [LANES-1:0]      lane_running,
  input logic [LANES-1:0]      lane_draining,
  input logic [LANES-1:0]      lane_pending,
  input logic                  sf_valid,
  input logic [9:0]            sf_sfn,
  input logic [3:0]            sf_sfi
);

  logic        ahb_hreadyout [2];
  logic        ahb_hresp [2];
  logic [31:0] ahb_hrdata [2];
  cfg_t        cfg [2];
  logic        cfg_taken [2];
  logic        irq [2];

  rcs_regs current (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .cfg_take         (cfg_take),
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
    .ahb_hreadyout    (ahb_hreadyout[0]),
    .ahb_hresp        (ahb_hresp[0]),
    .ahb_hrdata       (ahb_hrdata[0]),
    .cfg              (cfg[0]),
    .cfg_taken        (cfg_taken[0]),
    .irq              (irq[0])
  );

  previous_rcs_regs previous (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .cfg_take         (cfg_take),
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
    .ahb_hreadyout    (ahb_hreadyout[1]),
    .ahb_hresp        (ahb_hresp[1]),
    .ahb_hrdata       (ahb_hrdata[1]),
    .cfg              (cfg[1]),
    .cfg_taken        (cfg_taken[1]),
    .irq              (irq[1])
  );

  // hold the resets until the first edge of their clocks
  logic fab_started = 1'b0;
  logic core_started = 1'b0;

  always_ff @(posedge fab_clk) begin
    fab_started <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    core_started <= 1'b1;
  end

  always_comb begin
    if (!fab_started) begin
      assume (!fab_rst_n);
    end
    if (!core_started) begin
      assume (!core_rst_n);
      assume (!core_rst_async_n);
    end
  end

  // start the registers without reset from one free value
  // Neither release has a reset on them, and they are the same registers in
  // both, so both copies start them from the same value.
  always_comb begin
    if (!fab_started) begin
      assume (current.u_cdc_cfg.first_sym == previous.u_cdc_cfg.first_sym);
      assume (current.u_cdc_cfg.nb_prb0 == previous.u_cdc_cfg.nb_prb0);
      assume (current.u_cdc_cfg.sfn_load == previous.u_cdc_cfg.sfn_load);
      assume (current.u_cdc_cfg.sfi_load == previous.u_cdc_cfg.sfi_load);
      assume (current.u_cdc_cfg.gate_thr == previous.u_cdc_cfg.gate_thr);
      assume (current.u_cdc_cfg.det_thr == previous.u_cdc_cfg.det_thr);
      assume (current.u_cdc_cfg.hyp == previous.u_cdc_cfg.hyp);
      assume (current.u_cdc_cfg.load_request == previous.u_cdc_cfg.load_request);
      assume (current.u_cdc_cfg.marks == previous.u_cdc_cfg.marks);
      assume (current.u_cdc_cfg.flight_seen == previous.u_cdc_cfg.flight_seen);
      assume (current.u_cdc_cfg.clear_owed == previous.u_cdc_cfg.clear_owed);
      assume (current.u_fab_down_sync.meta == previous.u_fab_down_sync.meta);
      assume (current.u_fab_down_sync.q == previous.u_fab_down_sync.q);
    end
    if (!core_started) begin
      assume (current.u_cdc_reg.held_rdata == previous.u_cdc_reg.held_rdata);
    end
  end

  // compare the outputs
  always_comb begin
    assert (ahb_hreadyout[0] == ahb_hreadyout[1]);
    assert (ahb_hresp[0] == ahb_hresp[1]);
    assert (ahb_hrdata[0] == ahb_hrdata[1]);
    assert (cfg[0] == cfg[1]);
    assert (cfg_taken[0] == cfg_taken[1]);
    assert (irq[0] == irq[1]);
  end

  // compare every register
  // With the gates held open, each register of the unit loads as in the
  // release.
  always_comb begin
    assert (current.access_addr == previous.access_addr);
    assert (current.access_word == previous.access_word);
    assert (current.access_write == previous.access_write);
    assert (current.ahb_hrdata == previous.ahb_hrdata);
    assert (current.ahb_hreadyout == previous.ahb_hreadyout);
    assert (current.ahb_hresp == previous.ahb_hresp);
    assert (current.state == previous.state);
    assert (current.u_cdc_cfg.acknowledge_seen == previous.u_cdc_cfg.acknowledge_seen);
    assert (current.u_cdc_cfg.acknowledge_toggle == previous.u_cdc_cfg.acknowledge_toggle);
    assert (current.u_cdc_cfg.block_pending == previous.u_cdc_cfg.block_pending);
    assert (current.u_cdc_cfg.cfg == previous.u_cdc_cfg.cfg);
    assert (current.u_cdc_cfg.cfg_taken == previous.u_cdc_cfg.cfg_taken);
    assert (current.u_cdc_cfg.clear_owed == previous.u_cdc_cfg.clear_owed);
    assert (current.u_cdc_cfg.committed == previous.u_cdc_cfg.committed);
    assert (current.u_cdc_cfg.core_armed == previous.u_cdc_cfg.core_armed);
    assert (current.u_cdc_cfg.det_thr == previous.u_cdc_cfg.det_thr);
    assert (current.u_cdc_cfg.fab_armed == previous.u_cdc_cfg.fab_armed);
    assert (current.u_cdc_cfg.first_sym == previous.u_cdc_cfg.first_sym);
    assert (current.u_cdc_cfg.flight_seen == previous.u_cdc_cfg.flight_seen);
    assert (current.u_cdc_cfg.gate_thr == previous.u_cdc_cfg.gate_thr);
    assert (current.u_cdc_cfg.hyp == previous.u_cdc_cfg.hyp);
    assert (current.u_cdc_cfg.load_request == previous.u_cdc_cfg.load_request);
    assert (current.u_cdc_cfg.marks == previous.u_cdc_cfg.marks);
    assert (current.u_cdc_cfg.nb_prb0 == previous.u_cdc_cfg.nb_prb0);
    assert (current.u_cdc_cfg.pending == previous.u_cdc_cfg.pending);
    assert (current.u_cdc_cfg.request_seen == previous.u_cdc_cfg.request_seen);
    assert (current.u_cdc_cfg.request_toggle == previous.u_cdc_cfg.request_toggle);
    assert (current.u_cdc_cfg.sfi_load == previous.u_cdc_cfg.sfi_load);
    assert (current.u_cdc_cfg.sfn_load == previous.u_cdc_cfg.sfn_load);
    assert (current.u_cdc_cfg.u_acknowledge_sync.meta == previous.u_cdc_cfg.u_acknowledge_sync.meta);
    assert (current.u_cdc_cfg.u_acknowledge_sync.q == previous.u_cdc_cfg.u_acknowledge_sync.q);
    assert (current.u_cdc_cfg.u_request_sync.meta == previous.u_cdc_cfg.u_request_sync.meta);
    assert (current.u_cdc_cfg.u_request_sync.q == previous.u_cdc_cfg.u_request_sync.q);
    assert (current.u_cdc_reg.core_armed == previous.u_cdc_reg.core_armed);
    assert (current.u_cdc_reg.fab_armed == previous.u_cdc_reg.fab_armed);
    assert (current.u_cdc_reg.held_index == previous.u_cdc_reg.held_index);
    assert (current.u_cdc_reg.held_rdata == previous.u_cdc_reg.held_rdata);
    assert (current.u_cdc_reg.held_wdata == previous.u_cdc_reg.held_wdata);
    assert (current.u_cdc_reg.held_write == previous.u_cdc_reg.held_write);
    assert (current.u_cdc_reg.launch == previous.u_cdc_reg.launch);
    assert (current.u_cdc_reg.reply_seen == previous.u_cdc_reg.reply_seen);
    assert (current.u_cdc_reg.reply_toggle == previous.u_cdc_reg.reply_toggle);
    assert (current.u_cdc_reg.request_seen == previous.u_cdc_reg.request_seen);
    assert (current.u_cdc_reg.request_toggle == previous.u_cdc_reg.request_toggle);
    assert (current.u_cdc_reg.u_reply_sync.meta == previous.u_cdc_reg.u_reply_sync.meta);
    assert (current.u_cdc_reg.u_reply_sync.q == previous.u_cdc_reg.u_reply_sync.q);
    assert (current.u_cdc_reg.u_request_sync.meta == previous.u_cdc_reg.u_request_sync.meta);
    assert (current.u_cdc_reg.u_request_sync.q == previous.u_cdc_reg.u_request_sync.q);
    assert (current.u_core_down_sync.meta == previous.u_core_down_sync.meta);
    assert (current.u_core_down_sync.q == previous.u_core_down_sync.q);
    assert (current.u_core_reset_in_fab.held == previous.u_core_reset_in_fab.held);
    assert (current.u_core_reset_in_fab.meta == previous.u_core_reset_in_fab.meta);
    assert (current.u_fab_down_sync.meta == previous.u_fab_down_sync.meta);
    assert (current.u_fab_down_sync.q == previous.u_fab_down_sync.q);
    assert (current.u_irq.enable == previous.u_irq.enable);
    assert (current.u_irq.irq == previous.u_irq.irq);
    assert (current.u_irq.passed == previous.u_irq.passed);
    assert (current.u_irq.status == previous.u_irq.status);
  end

endmodule
