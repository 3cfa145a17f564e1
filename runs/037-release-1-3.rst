Run 037: release 1.3 layout and sign-off
========================================

How it ran
----------

A fresh clone of ``491b6e6`` with an empty build folder and the locked
limits beside it ran ``make flow-gds flow-power-sources FLOW_THREADS=8``
from synthesis to the GDS in about 50 minutes (09:57 to 10:47), and the
placed fanout check passed while the flow went on. ``make
handoff-parasitics`` and ``make handoff-views handoff-copy-views`` built
the views, which were committed (``5f84da5``) with the layout pictures.
The clone was brought to ``5f84da5`` and ``make signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8`` ran there, reusing every flow
stage.

Sign-off
--------

::

   FAIL  clocks       23 of 24 items passed, 317 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.70197 ns (at most 0.5),
           u_ingress/g_bank[1].data[56]$_DFFE_PP_/CLK at 3.314, mean 2.612; 1 of 303 port registers over
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rcs_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record

Every other check passed: bench 16 of 16, gatesim 24 of 24, mutants and
coverage, equivalence, RTL match, crossings, timing in every mode and
corner (setup +0.391 ns, hold +0.091 ns), electrical, routing (0
violations), antenna, grid, IR drop (0.085%), DRC, LVS 10 of 10, rebuilt
views 4 of 4, goals and the planted fault.

Cause of the port skew
----------------------

``build/flow/scan_chains.txt`` begins chain 0 with
``u_ingress/g_bank[1].data[56]``, so ``scan_in[0]`` is timed into that
register in the functional mode too. Its clock comes through the input
buffer's bank gate, which is delayed by design so that the read-data
registers take the memory's output (review item F4), and through the
delay buffers the tree stage puts after that gate: 3.314 ns against a
mean of 2.612 ns over the 303 port registers. In run 034 no chain began
behind a bank gate. The stitching orders each chain by location, and the
new registers moved the start. Keeping chain heads off the bank-gated
registers in ``flow/scripts/scan_stitch.tcl`` answers it, and needs a
new layout run, which this session had no time left for.

Utilization
-----------

The routed design fills 57.9% of the frozen core (1,271,916 um2 of cells,
750,512 um2 of memories, 3,494,230 um2 of core), against 55.74% in run
034 and the floorplan checks' band of 50 to 56% (run 035 gives the cause).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 034
   * - Setup, func slow
     - +0.391 ns
     - +0.137 ns
   * - Hold, fast
     - +0.091 ns
     - +0.060 ns
   * - Synthesized cells
     - 67,522
     - 64,408
   * - Placed cells
     - 79,959 (708 spares)
     - 76,460 (690 spares)
   * - Utilization
     - 57.9%
     - 55.74%
   * - Bench workload power (estimate)
     - 53.68 mW
     - 51.44 mW
   * - IR drop
     - 0.085% (1.02 mV)
     - 0.074%
   * - Coverage
     - 99.51% lines, 96.79% branches
     - 99.51%, 96.73%
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Fanout, routed
     - largest 15 (14 functional)
     - largest 15
   * - Stage balance
     - lanes 81.6 to 92.0%, CORDIC 61.4 to 87.0%
     - lanes 84.0 to 92.8%, CORDIC 65.5 to 86.5%

Own checks and RTL runs
-----------------------

On the same database ``make signoff`` then ran the modem configuration
(4.055 mW and 4,055 nJ per subframe period, goals 5 of 5), the views and
``check_views`` (pass), the own checks and the proofs::

   utilization: FAIL (utilization 57.88% outside 50 to 56%)
   fanout: PASS
   stage_balance: PASS
   xprop: PASS            (416 samples, 0 unknown)
   scan_shift: PASS       (8 of 8 chains)
   hold_cells: PASS       (1,287 hold cells)
   spare_cells: PASS      (708 spares)
   compare_slack: 100 worst flow endpoints, largest difference 0.000 ns
   reset_phase: PASS
   random_start: PASS
   prove_gold_phase: PASS
   prove_clock_gates: PASS
   prove_previous_sequencer: PASS
   prove_previous_release: PASS
   prove_copies: PASS

The fab reset phase run on the routed netlist comes last in ``make
signoff``. It found all 574 bits of the configuration copy in the netlist
(one flip-flop each); the session stopped before its simulation ended, so
it was not run to its end on this database.

