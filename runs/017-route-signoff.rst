Run 017: the routed block and its first full sign-off on the current RTL
========================================================================

The flow of commit ``73bcbd0`` (RTL of ``a8c11e4``, CORDIC in eight
stages) ran in a clean clone with ``make flow-gds`` at 6 threads (the
router at 8): synthesis, floorplan at 50%, scan replacement, taps, grid,
placement, scan stitching, clock trees, global and detailed routing, fill
and final views, then the ECO stage on sign-off's parasitics. The stages
through global routing are those of run 016.

Flow figures
------------

.. code-block:: text

   flow: 700 diodes at the memory pins
   flow: 5_1_global_route, slow corner: setup 0.151 ns, hold 0.184 ns
   flow: 5_1_global_route, fast corner: setup 2.837 ns, hold 0.059 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 26 net violations.      (first round)
   [INFO ANT-0002] Found 2 net violations.       (second round)
   [INFO ANT-0002] Found 1 net violations.       (left)
   flow: final, slow corner: setup 0.168 ns, hold 0.042 ns
   flow: final, fast corner: setup 2.869 ns, hold -0.008 ns
   flow: cells 68429, utilization 53.3%

Detailed routing converged to 0 violations in each pass (17,374 markers
after the first iteration). The final figures use the flow's OpenRCX
extraction at nominal RC and are estimates; sign-off extracts the slow
corner at max RC (1.12 times the capacitance).

Sign-off
--------

The GDS of ``final.def`` was streamed with the KLayout command of the
``flow-gds`` rule, and ``signoff run signoff/rcs_top.toml -D stage=final
-D gds=final_stage -j 5`` (configuration of commit ``1887451``) judged
``final.odb``, that GDS and ``1_synth.v``. The clone has no lock to
compare with; the lock check passes in the working tree.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - design, size, bench, coverage, mutants, placement, grid, macros,
       parasitics, corners, routing, lvs (10 of 10), exceptions,
       constrained, clocks (24 of 24), sdc, power, ir
   * - PASS but for a stale pending row
     - structure (the 9 unread inputs listed), crossings (9 of 10 items,
       shift not searched), equiv (``scan_en`` held at 0, scan outputs
       not compared), gatesim (24 of 25), power (4 of 5), ir (2 of 3)
   * - FAIL (open)
     - slack, electrical, rtl (listed in ``signoff/pending`` during the
       run, rows of run 013)
   * - FAIL
     - antenna (1 net, not listed during the run)
   * - not finished
     - drc: the front, back and well decks and five of the six extra
       decks reported no marker; the sixth (``extra0.drc``) was still
       running after 78 minutes when this record was written. Run later
       on its own on the same GDS with the script of this run, it took
       1 h 44 min and reported no marker.

Worst path per mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run):

.. code-block:: text

   func    slow  setup -0.180  u_lane1/drain_rd_data[50] -> u_lane1/sum_q[0]
   func    slow  hold  +0.136  u_lane2/sum_i[5] -> u_lane2/u_mem/u_sram
   func    fast  setup +2.888  u_egress/send_half[14] -> m_axis_tdata[3]
   func    fast  hold  -0.039  u_lane2/sum_i[5] -> u_lane2/u_mem/u_sram
   shift   slow  setup +5.159  u_regs/u_cdc_reg/access_index[1] -> u_regs/u_cdc_reg/reply_rdata[5]
   shift   slow  hold  +0.041  fab_rst_n -> u_regs/u_fab_reset_in_core/held
   shift   fast  setup +7.025  u_regs/u_cdc_reg/access_index[1] -> u_regs/u_cdc_reg/reply_rdata[13]
   shift   fast  hold  -0.039  u_lane2/sum_i[5] -> u_lane2/u_mem/u_sram
   capture slow  setup +5.159  (as shift)
   capture slow  hold  +0.041  (as shift)
   capture fast  setup +7.025  (as shift)
   capture fast  hold  -0.039  (as shift)

The setup misses in func at slow are four paths in ``u_lane1`` (-0.180 to
-0.059 ns). The hold misses at fast are the lane memories' data and
address inputs (-0.039 to -0.0003 ns, four endpoints), in every mode, and
in shift and capture the removal of ``fab_rst_n`` at the first two flops of
``u_regs/u_fab_reset_in_core`` (-0.021 ns), whose clear pins the raw reset
reaches directly. The electrical misses are six ``A_DIN`` pins of
``u_lane1``'s memory with slews up to 0.760 ns against its 0.595 ns limit,
and ``u_sequencer/bc_re_q[6]`` driving 318 fF against 300 fF, at the slow
corner. IR drop: 0.08% on VDD and on VSS (about 1 mV) with the feed
points at the assumed chip strap crossings.

Own checks
----------

``make -k checks DB=build/flow/final.odb SPEF=`` sign-off's slow SPEF:

.. code-block:: text

   utilization 53.30% (target 53%, limits 50 to 56%)      PASS
   core 2544.00 x 1364.58 um, die 2564.16 x 1387.26 um
   stage balance: lanes 80.1 to 92.6%, CORDIC 71.2 to 91.8%  PASS
   fanout: 5 registers above 16 pins                       FAIL
      23  u_ingress/beat_i[11], beat_q[11]
      22  u_ingress/even_i[11], even_q[11]
      17  u_pilot_corr/sign_q[3]
   four-state (xprop)                                       PASS
   scan shift, 8 chains                                     PASS

The stage-balance script first read the CORDIC's seventh stage on 10 of
its 62 registers, because synthesis names the fields of the register in
front of the rounding stage ``x_last``, ``y_last`` and ``z_last``; the
script now counts them (commit ``47eb9c0``), and the figures above
are from the corrected script. The four input sign bits drive four
sign-extension bits of both input buffers' words (ten memory pins), and
each memory pin carries an antenna diode, so they reach 22 and 23 pins;
at placement, before the diodes, no register was above 16 (run 014).

ECO stage
---------

.. code-block:: text

   flow: eco start, slow corner: setup -0.180 ns, hold 0.136 ns
   flow: eco start, fast corner: setup 2.922 ns, hold -0.039 ns
   flow: reset_bypass_delay_0 .. 3 in front of the four reset bypass gates
   flow: 879 nets to route again
   flow: detailed routing stopped (DRT-1231), routing every signal net again on its guides
   [INFO ANT-0002] Found 12 net violations.   (then 0 after one round)
   flow: eco end, slow corner: setup 0.053 ns, hold 0.273 ns
   flow: eco end, fast corner: setup 2.922 ns, hold 0.060 ns

The start figures read sign-off's parasitics of ``final.odb`` and equal
sign-off's worst setup and hold. The end figures use the flow's
extraction. The delay cells in front of the bypass gates do not reach the
removal miss above, which is at the synchronizer's own flops.

A partial sign-off run on the ECO's database (``--only
antenna,routing,parasitics,slack,electrical,clocks -D stage=eco``, its
GDS streamed by ``make flow-gds``) passed antenna, routing, parasitics
and clocks and left slack and electrical open:

.. code-block:: text

   fail recovery/func/slow: -0.320 ns, u_core_reset_sync/held to u_lane0/store[363]/RESET_B; 32 of 8381 endpoints
   fail removal/shift/fast and capture/fast: -0.019 ns, fab_rst_n to u_regs/u_fab_reset_in_core/meta/RESET_B
   fail slew/func/slow: 5 pins, worst u_lane1/u_mem/u_sram/A_DIN[44] 0.890 ns (at most 0.595)
   fail capacitance/func/slow: u_sequencer/bc_re_q[10] 309.8 fF (at most 300)

The ECO removed the data-path setup miss, the func hold misses and the
antenna, but rerouting every signal net (after DRT-1231) lengthened the
core reset tree into ``u_lane0/store`` and the data nets of ``u_lane1``'s
memory. The routed database without the ECO stays the one judged in
full, and ``make signoff`` judges it by default.


Pictures: ``runs/img/route.png`` (every layer of the GDS of
``final.def``) and ``runs/img/congestion.png`` (the global router's usage
of capacity per grid cell on ``5_1_global_route.odb``, blue empty to red
full; the memories show as full, and no cell is above 100%).
