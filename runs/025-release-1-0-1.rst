Run 025: release 1.0.1
======================

Release 1.0.1 keeps the layout of release 1.0. No RTL, constraint or
stage script changed, so ``make signoff`` rebuilds run 024's database.
This run rebuilt it in one piece and judged what release 1.0 left
unchecked: the surviving mutant, ``signoff run --release``, the kit's
extra DRC rules, the fab reset phase run on the routed netlist, and the
power at the modem's rate.

Rebuild from a clean clone
--------------------------

A clean clone of commit ``a10b9ac`` (release 1.0) with the locked limits
beside it ran ``make signoff`` at ``FLOW_THREADS=6`` without a break, in
82 minutes. Every database and netlist equals run 024's by MD5
(``5_route.odb``, ``final.def``, ``eco.odb``, ``eco.def`` and ``eco.v``).
The GDS differs only in its header dates: ``strmcmp`` finds no difference
in cells, shapes or instances (exit 0), and on the GDS of an earlier ECO
attempt on the same routed database it reports the differing vias (exit
1).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        63 of 63 items passed, 228 s
   PASS  lvs          10 of 10 items passed, 631 s
   PASS  drc          3 of 3 items passed, 667 s
   PASS  routing      6 of 6 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 890 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels
   stage_balance: PASS
   fanout: PASS
   check_views: PASS
   utilization: PASS
   xprop: PASS
   scan_shift: PASS

The figures are run 024's: setup +0.0047 ns, hold +0.100 ns, 70,165
cells, 61.75 mW in the bench workload. The databases of items 2 to 5
below are this run's, or run 024's where the MD5 sums show them to be the
same file.

Surviving mutant
----------------

The mutant that holds ``u_gold.phase[0]`` at 1 survives every bench run
because no output can differ. It reads IDLE as LOAD and ALIGN as RUN. In
a run it steps exactly as the generator. While idle it reruns the last
lane and rewrites that lane's ``seq`` from the inputs of the moment, but
the sequencer takes ``gold_seq`` only at engine start, and from one start
to the next engine start the inputs hold. ``make prove-gold-phase`` proves
this in six parts (verification plan, Surviving mutant of the Gold phase
register):

.. code-block:: text

   prove_gold_phase: cfg_take PASS in 7 s
   prove_gold_phase: seq_load PASS in 18 s
   prove_gold_phase: top_start PASS in 2 s
   prove_gold_phase: gold_run PASS in 2 s
   prove_gold_phase: gold_loop PASS in 1 s
   prove_gold_phase: gold_step PASS in 0 s
   prove_gold_phase: PASS

Each induction ends with ``successful proof by k-induction`` and ``DONE
(PASS, rc=0)``. The proofs hold from a core reset with ``scan_en`` at 0.
Both fault cases fail them:

.. code-block:: text

   scripts/prove_gold_phase.sh datapath
   gold_run_datapath] summary:   failed assertion gold_segment._witness_.check_1502 at gold_segment.sv:187.7-187.45 step 3
   gold_loop_datapath] summary:   failed assertion gold_segment._witness_.check_1522 at gold_segment.sv:282.7-282.45 step 2
   prove_gold_phase: FAIL
   scripts/prove_gold_phase.sh scan
   cfg_take_scan] summary:   failed assertion cfg_guard._witness_.check_253 at cfg_guard.sv:96.7-96.79 step 1
   prove_gold_phase: FAIL

A first form of the generator proof, one induction over a recorded trace
of the last lane's run, did not finish within 50 minutes and was replaced
by the segment proofs. Sign-off still counts the mutant as a survivor (29
of 30), since its own proof is undecided within its time limit.

Release bars
------------

``signoff run signoff/rcs_top.toml --release -D stage=eco`` on this
run's database passed in 13.5 minutes with nothing open
(``signoff/pending`` is empty):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 654 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 736 s
           note: survivor 25 (all): rtl/rcs_gold.sv:193: u_gold.phase[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
   PASS  rtl          7 of 7 items passed, 769 s
           note: not a full proof: 21 of 26958 compare points rest on 20000 random cycles (u_pilot_corr.phi[10], ...)
   PASS  faults       1 of 1 items passed, 37 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcs_top: 32 passed; not applicable: frozen, levels

No item failed. The release bars leave the kit's extra rules out as the
normal run does, and they were run apart (below). The project's open
items (the size, review item R1) are not sign-off items, and the release
run does not judge them.

Extra DRC rules
---------------

The six parts of the kit's extra rules ran apart from sign-off with
sign-off's own scripts and one thread each (``decks.extra_rules = true``
in a scratch copy of the configuration, ``--only drc``), on run 024's
GDS, which ``strmcmp`` shows equal to this run's. Together with the main
rules the deck ran 862 KLayout rules.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time
     - Markers
   * - ``extra0`` (devices, wells, seal ring, pads and other front-end rules)
     - 194
     - 2,225 s
     - 0
   * - ``extra1`` (``LU.a``)
     - 1
     - 344 s
     - 0
   * - ``extra2`` (``LU.d``)
     - 1
     - 614 s
     - 0
   * - ``extra3`` (``LU.d1``)
     - 1
     - 610 s
     - 0
   * - ``extra4`` (``LU.c``, ``LU.c1``)
     - 2
     - 1,354 s
     - 0
   * - ``extra5`` (metal and fill rules, slots)
     - 93
     - 437 s
     - 0

Each part ends with ``Number of DRC errors for maximum rule set: 0``, and
every rule line reads ``0 error(s)``. The main rules in the same run
gave no marker either. Density was not checked.

Fab reset phase run on the routed netlist
-----------------------------------------

``scripts/reset_phase_netlist.sh`` wrote the netlist of this run's
``eco.odb`` and ran the fab reset phase testbench on it with the kit's
cell and memory models. Delays are not simulated. Flip-flops and
memories get a 0.1 ns output delay so that captures behind the clock
tree take the old value, so the run shows the logic of the reset path
after synthesis, scan and the ECO stage, not its timing.

.. code-block:: text

   reset_phase_netlist: 574 of 574 bits found, one flip-flop each, 0 of them read from Q_N
   rcs_reset_phase_tb: 95 steps, 19 ended with the old block, 76 with the new, 0 with neither, 0 failed
   BENCH PASS
   reset_phase_netlist: 574 flip-flops of the copy checked in 1049 s, zero delay
   reset_phase_netlist: PASS

Every step ends as in the RTL run. The planted fault, a copy of the
netlist with the D pin of ``flight_seen`` tied low (the netlist's
counterpart of ``clear_in_flight``), fails it, on run 024's identical
netlist:

.. code-block:: text

   rcs_reset_phase_tb: 95 steps, 19 ended with the old block, 57 with the new, 19 with neither, 19 failed
   BENCH FAIL
   reset_phase_netlist: FAIL (see build/reset_phase_netlist/run.log)

Power at the modem's rate
-------------------------

The modem sends a subframe every 1 ms (122,880 ``core_clk`` cycles), and
each symbol's REs come in one burst at the FFT's output time
(specification, FFT timing). The bench's ``+test=modem +pace=modem`` run
keeps all three lanes running for three subframe periods and more, and
ends with BENCH PASS (3 of 3 decisions, 1,728 of 1,728 decoder beats).
Sign-off's power check ran on it through ``signoff/rcs_top_modem.toml``,
which takes the release configuration and sets the workload and its
window, over the second subframe period:

.. code-block:: text

   PASS  power        4 of 4 items passed, 218 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1.01103e+06 to 2.01103e+06 ns of the run's 3.83396e+06
   figures: power_mw=34.051

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench workload (1,400-cycle pace)
     - Modem's rate
   * - Power
     - 61.75 mW
     - 34.05 mW
   * - Clock tree
     - 20.62 mW
     - 14.63 mW
   * - Registers
     - 28.42 mW
     - 19.28 mW
   * - Logic
     - 7.15 mW
     - 0.12 mW
   * - Memories
     - 5.56 mW
     - 0.02 mW
   * - Leakage (in the above)
     - 0.017 mW
     - 0.016 mW
   * - Energy per subframe period
     - not applicable
     - 34.05 uJ (window 999,997 ns)

All figures are at the typical corner, from activity without cell
delays, and are estimates. ``scripts/power_units.py`` split the
per-instance figures (``power/instances.tsv``) by unit, and its sum
equals sign-off's total. It counts the clock tree by the buffers' names,
so its clock tree (14.00 mW) and logic (0.74 mW) differ from sign-off's
groups, which count every cell on a clock net as clock tree.

.. code-block:: text

   unit              registers        logic  clock gates     memories   clock tree      total   share
   clock tree            0.000        0.000        0.000        0.000       14.002     14.002   41.1%
   u_pilot_corr          5.504        0.007        0.000        0.000        0.000      5.511   16.2%
   u_sequencer           3.899        0.002        0.000        0.000        0.000      3.901   11.5%
   u_detector            3.640        0.011        0.000        0.000        0.000      3.651   10.7%
   u_regs                1.901        0.001        0.002        0.000        0.000      1.904    5.6%
   u_egress              1.644        0.001        0.000        0.000        0.000      1.645    4.8%
   u_gold                1.443        0.001        0.000        0.000        0.000      1.444    4.2%
   u_ingress             1.030        0.298        0.000        0.007        0.000      1.336    3.9%
   top level             0.000        0.279        0.000        0.000        0.000      0.279    0.8%
   u_lane1               0.064        0.031        0.002        0.006        0.000      0.103    0.3%
   u_lane0               0.066        0.027        0.002        0.006        0.000      0.100    0.3%
   u_lane2               0.065        0.025        0.002        0.005        0.000      0.098    0.3%
   u_cordic              0.002        0.055        0.002        0.000        0.000      0.059    0.2%
   u_core_reset_sync     0.013        0.000        0.000        0.000        0.000      0.013    0.0%
   u_fab_reset_sync      0.005        0.000        0.000        0.000        0.000      0.005    0.0%
   all                  19.279        0.737        0.009        0.024       14.002     34.051

At the modem's rate the block idles 99% of the time, and 33.9 of its
34.05 mW go to the clock tree and the registers. Internal power, which
the clock edges draw in buffers and flip-flops even where data hold,
is 27.86 mW of the total. The lanes and the CORDIC sit behind clock
gates and draw 0.1 mW each. The pilot correlator, the sequencer, the
detector, the register file, the egress, the Gold generator and the
ingress are not gated, and their flip-flops draw 19.06 mW. These figures are the
baseline of the next release. IR drop stays judged at the bench workload,
the higher power.

``scripts/power_units.py`` fails when its sum is off sign-off's total by
more than 0.1% (given 30 mW for this run, it printed ``FAIL (sum 34.051
mW, sign-off gives 30.000 mW)``) and on a table without its columns.
