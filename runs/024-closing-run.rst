Run 024: the closing run
========================

Two memory hold margins were run side by side from clean clones, each
with the locked limits copied in, at ``FLOW_THREADS=6``: 0.15 ns (commit
``79e1baf``) and 0.08 ns (commit ``af1a543``). Both share synthesis and
placement, which gave the same databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - 0.15 ns
     - 0.08 ns
   * - global route, setup (slow)
     - -0.142 ns
     - +0.122 ns
   * - global route, hold (fast)
     - +0.102 ns
     - +0.102 ns
   * - routed, setup (slow, flow extraction)
     - not run
     - -0.201 ns
   * - routed, hold (fast, flow extraction)
     - not run
     - +0.005 ns

The run at 0.15 ns repeated the repeat pair's figures (run 023) and was
stopped at routing. The margin of 0.08 ns was kept.

Routed database
---------------

On sign-off's parasitics the routed database of the 0.08 ns run missed
setup by 0.641 ns and hold by 0.006 ns:

.. code-block:: text

   flow: eco start, slow corner: setup -0.641 ns, hold 0.099 ns
   flow: eco start, fast corner: setup 2.899 ns, hold -0.006 ns
   flow: 6 delay cells on failing setup paths

The setup miss is the class of run 022 at a smaller scale: the worst
path runs from ``u_lane1/drain_rd_data[48]`` through the adder and
saturation and two ``sg13g2_dlygate4sd3_1`` cells (0.67 and 1.14 ns at
the slow corner in the flow's extraction) into ``u_lane1/u_mem``
``A_DIN[52]``. The hold miss is at a scan input
(``u_pilot_corr/angle[60]``, pin SCD).

ECO stage
---------

The ECO stage turned the six delay cells into ``sg13g2_buf_1`` and
repaired again on sign-off's parasitics. Setup repair then found no
violation, and hold repair inserted 11 buffers:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.

Routing the change took several changes to the stage, each tried on the
same routed database:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Change that followed
   * - 1
     - every fill cell counted as a removed cell, so all 67,254 nets were
       to be routed again
     - fill cells left out (355 nets)
   * - 2
     - ``DRT-1231`` (no access point) at ``u_lane1/_06999_/Y``; routing
       every net again in the same session then left 24,210 violations
       that 64 iterations did not reduce
     - a fresh attempt from the routed database for each such stop
   * - 3, 4
     - the same pin, with every net within 20 um routed again, and with
       the new cells padded by one site
     - the named cell free to move
   * - 5
     - that pin passed, and ``u_sequencer/_5729_/A1`` and
       ``u_lane1/shift_q[18]`` (SCD) had no access
     - every signal net routed again, globally and in detail
   * - 6
     - 69 pins without access
     - no diodes ahead of detailed routing
   * - 7
     - routed (below)
     -

The three diodes that ``repair_antennas`` put in ahead of detailed
routing were the cause: with every placed cell locked while they went in,
the same pin still had no access, and without them it had. Antennas are
now repaired only on the routed wires, as in the route stage. A fresh
attempt after a ``DRT-1231`` stop, with the named cells free to move, and
a full route after three, are kept in the stage as fallbacks; the closing
run needed neither.

The closing run routed the change in its first attempt (355 nets, then
one antenna round for four nets) with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   flow: eco end, slow corner: setup 0.062 ns, hold 0.339 ns
   flow: eco end, fast corner: setup 2.899 ns, hold 0.103 ns

The closing run began in a clean clone of commit ``04b583d`` with the
locked limits copied in. It reached the routed database there, and its
ECO stage, views, sign-off and own checks ran at commit ``f9b0755``
(``make signoff SIGNOFF_FLAGS=--record``), whose changes touch only the
ECO stage, so every earlier stage's key was unchanged. A clean clone of
commit ``af1a543`` (same RTL and stage scripts) ran ``make signoff``
without a break up to the routed database, and its ``5_route.odb`` and
``final.def`` have the same MD5 sums as the closing run's.

Sign-off
--------

``signoff run signoff/rcs_top.toml -D stage=eco --record`` passed every
check, with the lock compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 324 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  routing      6 of 6 items passed, 877 s
   PASS  lvs          10 of 10 items passed, 912 s
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  rtl          7 of 7 items passed, 1113 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 67 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcs_top: 30 passed; not applicable: frozen, rebuilt, levels, record

Worst path per mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. code-block:: text

   func     slow  setup  +0.005  u_core_reset_sync/held -> u_lane2/product_q[10] (recovery)
   func     slow  setup  +0.187  u_lane2/drain_rd_data[1] -> u_lane2/sum_i[12] (data)
   func     slow  hold   +0.335  u_cordic/out_angle[14] -> u_pilot_corr/angle[62]
   func     fast  setup  +2.900  m_axis_tready -> u_egress/drain_rd_en[1]
   func     fast  hold   +0.100  u_cordic/out_angle[14] -> u_pilot_corr/angle[62]
   shift    slow  setup  +5.134  u_regs/u_cdc_reg/access_index[0] -> u_regs/u_cdc_reg/reply_rdata[12]
   shift    slow  hold   +0.335  (as func)
   shift    fast  setup  +7.010  u_regs/u_cdc_reg/access_index[0] -> u_regs/u_cdc_reg/reply_rdata[6]
   shift    fast  hold   +0.100  (as func)
   capture  slow  setup  +5.134  (as shift)
   capture  slow  hold   +0.335  (as func)
   capture  fast  setup  +7.010  (as shift)
   capture  fast  hold   +0.100  (as func)

With the views and their ``[[rebuilt]]`` entries committed (commit
``b01d8c9``), a second sign-off run on the same database compared the
recorded figures and the views too:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels

The die of 3,581,450 um2 meets the goal of at most 3,600,000 um2. IR drop
is 0.077% on VDD and 0.076% on VSS, and power in the bench workload 61.75
mW at the typical corner (an estimate from activity without cell delays).
The extra DRC rules were not run, since ``decks.extra_rules`` is false.

Own checks
----------

All passed on ``eco.odb`` with sign-off's slow-corner parasitics:

.. code-block:: text

   utilization 53.53% (target 53%, limits 50 to 56%)
   fanout: 16 input pins at most (limit 16)
   u_cordic      1        59  u_pilot_corr/cordic_y[2]$_DFF_PN0_/Q                    6.797   83.5%
   stage_balance: PASS (lanes 80.9 to 90.0%, CORDIC 67.8 to 84.6%)
   xprop: PASS
   SCAN chains failing: 0 (8 chains, 681 to 1,095 flops)
   scan_shift: PASS

The CORDIC's first stage filled 83.5% of the period, against 99.7% in
run 018 and 88.9% in run 019. Read hop by hop with
``scripts/stage_path.tcl``, the worst path into its register's D pins
runs from ``u_pilot_corr/cordic_x[1]`` through 38 cells (5.236 ns) with
0.028 ns of wire delay over 687 um of hops, at a slack of +1.302 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Share
     - Wire delay
     - Wire length
   * - 018
     - 99.7%
     - 0.048 ns
     - 1,142 um
   * - 019
     - 88.9%
     - 0.041 ns
     - 904 um
   * - 024
     - 83.5%
     - 0.028 ns
     - 687 um

Hand-off views
--------------

``make handoff`` wrote the views from ``eco.odb`` and sign-off's
parasitics, and ``make check-views`` passed:

.. code-block:: text

   173 ports compared, 0 off            (each of six modes and corners, 173 to 176)
   size          2676.480 x 1338.120 um (database 2676.480 x 1338.120 um)
   signal pins   188: north 95, south 20, east 37, west 36; Metal2 115, Metal3 73
   layers obstructed over the die     Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   shapes on TopMetal2                0
   check_views: PASS

The largest difference between the models and flat timing was 0.9 ps.
``make check-views-fault`` failed the check, as required, on a planted
wrong arc and on a moved pin (``s_axis_tvalid shapes differ``). The LEF
and the three functional models are committed in ``views/``.

Not checked
-----------

* The kit's extra DRC rules and ``signoff run --release``.
* The ECO stage's fallbacks after a ``DRT-1231`` stop were exercised only
  on this database, where they failed; the change that worked was to
  leave out the diodes ahead of routing.
* The cause of the 0.44 ns between the flow's extraction and sign-off's
  on the accumulate paths into the memories.
* A second clean run of the final commit through the ECO stage.
