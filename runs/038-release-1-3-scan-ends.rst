Run 038: release 1.3 laid out again with the scan chain ends moved
=================================================================

Why
---

Run 037 failed sign-off on one item, the functional ``core_clk`` port
skew at the slow corner (0.702 ns, limit 0.5 ns): scan stitching began
chain 0 at ``u_ingress/g_bank[1].data[56]``, behind the input buffer's
bank gate, whose clock the repair stage delays by design for the
memories' read data. Commit ``9dac5c9`` makes the stitching find those
gates with the repair stage's own search, start each chain at the nearest
flop outside them, end it on a flop outside them, and stop if a chain
cannot.

How it ran
----------

A clone of ``9dac5c9`` with its own build folder took the flow stages up
to ``3_1_spares`` from run 037's build folder: the flow keys those stages
by the content of their inputs, which ``9dac5c9`` did not change, so they
were not run again. ``make flow-gds flow-power-sources FLOW_THREADS=8``
ran from scan stitching to the GDS (13:59 to 14:38). The stitching log::

   flow: 2 clock gates of memory read data (u_ingress/g_bank\[0\].u_bank_gate/u_cell, u_ingress/g_bank\[1\].u_bank_gate/u_cell), 96 scan flops behind them
   flow: chain 0 on core_clk, 1223 flops, first u_sequencer/chunk_symbol\[0\]$_DFFE_PN0P_, last u_ingress/beat_q\[8\]$_DFFE_PP_

Only chain 0 changed against run 037; its new first flop lies 64 um
further from ``scan_in[0]``. ``signoff run --only clocks`` on the ECO
database passed 24 of 24 items and reported the pending port-skew row as
no longer failing, so the row was removed. ``make handoff-parasitics``,
``make handoff-views handoff-copy-views`` and ``make images`` built the
views and pictures, committed as ``a9ffc5e``, and ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8`` then ran in the same clone at
``a9ffc5e``, reusing every flow stage.

Flow
----

::

   flow: 5_1_global_route, slow corner: setup 0.187 ns, hold 0.169 ns
   flow: 5_1_global_route, fast corner: setup 2.730 ns, hold 0.008 ns
   flow: eco start, slow corner: setup 0.332 ns, hold 0.205 ns
   flow: eco start, fast corner: setup 2.800 ns, hold 0.004 ns
   flow: eco end, slow corner: setup 0.375 ns, hold 0.246 ns
   flow: eco end, fast corner: setup 2.800 ns, hold 0.097 ns
   flow: utilization_pct      57.9

Sign-off
--------

::

   PASS  clocks       24 of 24 items passed, 433 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcs_top: 31 passed; not applicable: frozen, levels, record

   port_skew/func/slow_1p08V_125C/core_clk  0.34181 ns (at most 0.5),
     u_regs/u_irq/irq$_DFF_PN0_/CLK at 2.96, mean 2.618; 0 of 303 port registers over

The modem configuration passed its power check and goals (5 of 5):
4.059 mW and 4,059 nJ per subframe period. ``signoff run --release`` on
the same database: see the release section below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 037
   * - Setup, func slow
     - +0.375 ns
     - +0.391 ns
   * - Hold, fast
     - +0.097 ns
     - +0.091 ns
   * - Port skew, func slow, ``core_clk``
     - 0.342 ns
     - 0.702 ns
   * - Placed cells
     - 79,952 (708 spares)
     - 79,959 (708 spares)
   * - Utilization
     - 57.88% (1,271,827 um2 of cells)
     - 57.88% (1,271,916 um2)
   * - Bench workload power (estimate)
     - 53.70 mW
     - 53.68 mW
   * - Modem rate (estimate)
     - 4.059 mW, 4,059 nJ
     - 4.055 mW, 4,055 nJ
   * - IR drop
     - 0.085% (1.02 mV)
     - 0.085% (1.02 mV)
   * - Coverage
     - 99.51% lines, 96.79% branches
     - the same
   * - Mutants
     - 28 of 30, 17 of 20
     - the same
   * - Fanout, routed
     - largest 15 (14 functional)
     - the same
   * - Stage balance
     - lanes 81.1 to 91.5%, CORDIC 61.5 to 87.3%
     - lanes 81.6 to 92.0%, CORDIC 61.4 to 87.0%
   * - Hold cells
     - 1,281
     - 1,287

Own checks and RTL runs
-----------------------

On the same database ``make signoff`` ran the views and ``check_views``
(pass: 173 ports compared in each mode and corner, none off by more than
5 ps), the own checks, the comparison with the flow and the proofs::

   utilization: FAIL (utilization 57.88% outside 50 to 56%)
   fanout: PASS
   stage_balance: PASS
   xprop: PASS            (416 samples, 0 unknown)
   scan_shift: PASS       (8 of 8 chains)
   hold_cells: PASS       (1,281 hold cells)
   spare_cells: PASS      (708 spares)
   compare_slack: 100 worst flow endpoints, largest difference 0.000 ns
   reset_phase: PASS
   random_start: PASS
   prove_gold_phase: PASS
   prove_clock_gates: PASS
   prove_previous_sequencer: PASS
   prove_previous_release: PASS
   prove_copies: PASS
   reset_phase_netlist: 574 flip-flops of the copy checked in 1373 s, zero delay
   reset_phase_netlist: PASS

``make signoff`` ended with an error only for the utilization check. The
fault cases of the copy proofs failed as they must, and the fab reset
phase run on the routed netlist ran to its end (95 steps, 0 failed), which
it had not in run 037.

Release bars
------------

``signoff run signoff/rcs_top.toml -D stage=eco --release`` in the same
clone, with the figures of this run in ``runs/signoff.csv``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels

Utilization
-----------

The routed design fills 57.88% of the frozen core (1,271,827 um2 of cells,
750,512 um2 of memories, 3,494,230 um2 of core), against the own band of
50 to 56%; the placed design at scan stitching was at 55.3%, inside the
floorplan check's 53 +/- 3 points. Reaching 56% routed would take about
65,700 um2 of cells out, more than the tie cells (about 29,000 um2, run
035) and the hold cells (about 20,000 um2) together, so no flow setting
can meet the band in the frozen outline. The row stays in
``signoff/pending``.
