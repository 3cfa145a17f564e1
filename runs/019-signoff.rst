Run 019: make signoff with the sequencer state kept binary
=========================================================

Run 018 left the RTL match open, because synthesis merged a one-hot bit
of ``u_sequencer.state`` into a kept copy register. Commit ``4cdfffe``
keeps that state in its three-bit code (``fsm_encoding = "none"``, as in
``rcs_pilot_corr``), and commit ``a9dd71c`` allows up to four antenna
rounds after detailed routing. ``make signoff FLOW_THREADS=6`` ran in a
clean clone of ``a9dd71c`` with an empty build folder, alongside run 018:
flow 1 h 46 min, sign-off 32 min, own checks 9 min.

Flow
----

.. code-block:: text

   flow: 4_cts, slow corner: setup 0.204 ns, hold 0.255 ns
   flow: 4_cts, fast corner: setup 2.657 ns, hold 0.053 ns
   flow: 636 diodes at the memory pins
   flow: 5_1_global_route, slow corner: setup 0.163 ns, hold 0.313 ns
   flow: 5_1_global_route, fast corner: setup 2.778 ns, hold 0.088 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 20 net violations.   (then 3, then 0)
   flow: final, slow corner: setup 0.593 ns, hold 0.222 ns
   flow: final, fast corner: setup 2.839 ns, hold 0.053 ns
   flow: cells 69048, utilization 53.2%

The final figures use the flow's OpenRCX extraction at nominal RC and are
estimates.

Sign-off
--------

The run of ``make signoff`` (``signoff run signoff/rcs_top.toml -D
stage=final``) passed every check's items. It failed only on the five
stale rows of ``signoff/pending`` (rtl, antenna, drc, slack, electrical:
"nothing fails under the pending row") and on the record check, which had
no row in ``runs/signoff.csv`` yet. With the pending list emptied,
``signoff run signoff/rcs_top.toml -D stage=final --record`` on the same
database wrote ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  crossings    9 of 9 items passed, 230 s
   PASS  placement    3 of 3 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  parasitics   3 of 3 items passed, 445 s
   PASS  electrical   28 of 28 items passed, 446 s
   PASS  corners      15 of 15 items passed, 451 s
   PASS  slack        63 of 63 items passed, 451 s
   PASS  macros       7 of 7 items passed, 687 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  exceptions   3 of 3 items passed, 950 s
   PASS  constrained  26 of 26 items passed, 950 s
   PASS  clocks       24 of 24 items passed, 950 s
   PASS  sdc          30 of 30 items passed, 951 s
   PASS  power        4 of 4 items passed, 1308 s
   PASS  lvs          10 of 10 items passed, 1337 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  gatesim      24 of 24 items passed, 1612 s
   PASS  mutants      2 of 2 items passed, 1756 s
   PASS  rtl          7 of 7 items passed, 1883 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcs_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is N/A in the clone (no lock beside it); ``signoff run
--only lock`` passes in the working tree. The kit's extra DRC rules are
left out (``decks.extra_rules = false``), as a release run does on a block
of over 10,000 cells; the drc check prints that note on every run. The
six parts of the extra rules were run apart from sign-off on the GDS that
sign-off checked (``drc/checked.gds``), each with sign-off's script of
run 017 and one thread:

.. code-block:: text

   extra0  5,613 s  Number of DRC errors for maximum rule set: 0
   extra1  1,004 s  Number of DRC errors for maximum rule set: 0
   extra2  1,705 s  Number of DRC errors for maximum rule set: 0
   extra3  1,608 s  Number of DRC errors for maximum rule set: 0
   extra4  3,797 s  Number of DRC errors for maximum rule set: 0
   extra5  1,105 s  Number of DRC errors for maximum rule set: 0

Worst path per mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. code-block:: text

   func    slow  setup +0.501  u_core_reset_sync/held -> u_lane2/sum_q[11] (recovery)
   func    slow  setup +0.514  u_lane0/drain_rd_data[2] -> u_lane0/sum_i[7] (core_clk)
   func    slow  hold  +0.209  scan_in[6] -> u_cordic/g_stage[5].g_register.q[29]
   func    fast  setup +2.920  u_detector/decision_pass[2] -> decision_pass[2]
   func    fast  hold  +0.043  u_ingress/even_i[9] -> u_ingress/u_ibuf0/u_sram/A_DIN[9]
   shift   slow  setup +5.576  u_regs/u_cdc_reg/access_index[0] -> u_regs/u_irq/status[13]
   shift   slow  hold  +0.209  (as func)
   shift   fast  setup +7.157  (as at slow)
   shift   fast  hold  +0.043  (as func)
   capture slow  setup +5.576  (as shift)
   capture slow  hold  +0.209  (as func)
   capture fast  setup +7.157  (as shift)
   capture fast  hold  +0.043  (as func)

RTL match: every register and memory input is proved equal to the RTL
but ten bits of ``u_pilot_corr.phi``, which rest on 20,000 random cycles
(a note of the check, not a failure).

Own checks
----------

``make -k checks DB=build/flow/final.odb SPEF=`` sign-off's slow SPEF:

.. code-block:: text

   utilization 53.18% (target 53%, limits 50 to 56%)           PASS
   core 2544.00 x 1372.14 um, die 2564.16 x 1394.82 um
   stage balance: lanes 82.5 to 93.3%, CORDIC 67.6 to 89.0%     PASS
   fanout: largest 16 input pins (lane input registers)         PASS
   four-state (xprop): no unknown control output after reset    PASS
   scan shift: 8 chains (1,094 to 1,095 flops on core_clk, 677 on fab_clk)  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - Setup, slow (sign-off)
     - +0.028 ns
     - +0.501 ns
   * - Hold, fast (sign-off)
     - +0.055 ns
     - +0.043 ns
   * - RTL match
     - 826 next states differ
     - proved, 10 points by random cycles
   * - CORDIC stage 1 share
     - 99.7%
     - 88.9%
   * - Cells, routed
     - 69,389
     - 69,048

The CORDIC's first stage is fed from the pilot correlator across the
block, so its share moves with placement (99.7% in run 018, 88.9% here,
with the same CORDIC RTL). That margin is listed in the README.

Pictures: ``runs/img/route.png`` and ``route_small.png`` (every layer of
the GDS) and ``runs/img/congestion.png`` (the global router's usage per
grid cell on ``5_1_global_route.odb``, green empty to red full; the
memories show as full).
