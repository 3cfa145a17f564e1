// Gold inputs at engine start
module top_guard
  import rcs_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               fab_clk,
  input  logic               fab_rst_n,
  input  logic               s_axis_tvalid,
  input  logic [31:0]        s_axis_tdata,
  input  logic [1:0]         s_axis_tuser,
  input  logic               m_axis_tready,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [7:0]         scan_in
);

  logic               s_axis_tready;
  logic               m_axis_tvalid;
  logic [31:0]        m_axis_tdata;
  logic [LANE_W-1:0]  m_axis_tid;
  logic               m_axis_tlast;
  logic [LANES-1:0]   decision_valid;
  logic [LANES-1:0]   decision_pass;
  logic               irq;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;
  logic [7:0]         scan_out;

  rcs_top u_top (.*);

  // watch the Gold generator's inputs
  logic held;
  logic rst_n;

  assign rst_n = u_top.core_rst_sync_n;

  gold_watch u_watch (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .start   (u_top.sf_begin),
    .nb_prb0 (u_top.cfg.nb_prb0),
    .sfn     (u_top.sf_sfn),
    .sfi     (u_top.sf_sfi),
    .hyp     (u_top.gold_hyp),
    .held    (held)
  );

  // start from reset
  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end
  end

  // change the free configuration copy only after a take
  // The proof of the crossing (cfg_take.sby) shows this of the real copy,
  // which the sby script cuts out here with the rest of the register file.
  cfg_t cfg_last;
  logic take_last;
  logic rst_last;

  always_ff @(posedge core_clk) begin
    cfg_last <= u_top.cfg;
    take_last <= u_top.cfg_take;
    rst_last <= rst_n;
  end

  always_comb begin
    if (!first && rst_last && rst_n && !take_last) begin
      assume (u_top.cfg == cfg_last);
    end
  end

  // main property
  always_comb begin
    if (rst_n && u_top.eng_start) begin
      assert (u_top.u_gold.ready && held);
    end
  end

  // Strengthening lemmas for induction follow. None of them is assumed.
  logic open;
  logic waiting;
  logic fresh;
  logic sf_begin;
  logic preparing;

  assign open = u_top.u_ingress.open;
  assign waiting = u_top.u_ingress.waiting;
  assign fresh = u_top.u_ingress.fresh;
  assign sf_begin = u_top.sf_begin;
  assign preparing = u_top.u_sequencer.state == 3'd1 || u_top.u_sequencer.state == 3'd2;

  always_comb begin
    if (rst_n && !first) begin
      assert (!fresh || (open && !waiting));
      assert (!(fresh && sf_begin));
      assert (!waiting || !open);
      if ((open || waiting) && !fresh && !sf_begin) begin
        assert (held);
      end
      if (preparing) begin
        assert (waiting && u_top.u_gold.ready && !fresh && !sf_begin);
      end
      assert (u_top.eng_start == (u_top.u_sequencer.state == 3'd2));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      if (rst_n && !first) begin
        foreach (u_top.u_sequencer.g_lane[l].start_load[c]) begin
          assert (u_top.u_sequencer.g_lane[l].start_load[c] == u_top.eng_start);
        end
      end
    end
  end

endmodule
