rcs_top verification
====================

The block is checked against a bit-exact reference model
(``model/rcs_model.py``). The model reads a test case, works out every
combined RE, decision and status bit that the ports should show, and writes
them beside the case. The self-checking testbench (``tb/rcs_tb.sv``) drives
the case into ``rcs_top`` and compares what comes out.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` written by the generator
``model/gen_cases.py``. Do not edit the files by hand. Every file is plain
text with one record per line, fields in hexadecimal without a prefix and
separated by single spaces, so that the testbench can read it with
``$fscanf``.

``cmd.hex``
   The commands that the testbench runs in order. Every line has four
   fields: ``op a b c``.

``beats.hex``
   The FFT beats of the case, one per line: ``user data``, where ``user`` is
   ``s_axis_tuser`` (0 to 3) and ``data`` is ``s_axis_tdata``.

``expect_dec.hex``
   The decisions in order, one per line: ``lane pass``. Decisions of one
   cycle are listed in increasing lane order.

``expect_out.hex``
   The decoder beats in order, one per line: ``tid last data``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Fields
     - Action
   * - 1
     - write
     - ``a`` address, ``b`` data, ``c`` expected ``hresp``
     - one AHB write, whose response is checked
   * - 2
     - read
     - ``a`` address, ``b`` expected data, ``c`` mask
     - one AHB read, which must give ``(rdata & c) == (b & c)`` and an
       OKAY response
   * - 3
     - read error
     - ``a`` address
     - one AHB read that must get an ERROR response
   * - 4
     - stream
     - ``a`` first beat, ``b`` number of beats, ``c`` largest random gap
     - send beats ``a`` to ``a + b - 1`` of ``beats.hex`` in order, each held
       until accepted, with 0 to ``c`` idle cycles before each beat
   * - 5
     - idle
     - ``a`` cycles
     - wait ``a`` ``core_clk`` cycles
   * - 6
     - core reset
     - ``a`` cycles low, ``b`` delay
     - start a ``core_rst_n`` pulse ``b`` cycles from now and go on at once
       with the next command
   * - 7
     - fab reset
     - ``a`` cycles low, ``b`` delay
     - the same for ``fab_rst_n``, counted in ``fab_clk`` cycles
   * - 8
     - drain wait
     - ``a`` decisions, ``b`` decoder beats
     - wait until ``a`` decisions and ``b`` decoder beats have arrived since
       the start of the case. With both zero, wait until the block is quiet
       (the watchdog applies).
   * - 9
     - back-pressure
     - ``a`` mode, ``b`` parameter
     - ``m_axis_tready`` for the drains of decisions made after this
       command. Mode 0 holds it high, mode 1 drops it with probability
       ``b``/256 in each cycle, and mode 2 holds it low for the first ``b``
       cycles of each drain, then high.
   * - A
     - pace
     - ``a`` cycles
     - from now on, start a subframe's last beat no sooner than ``a`` cycles
       after the previous subframe's last beat (0 ends pacing). Under
       ``+pace=modem`` a nonzero ``a`` starts the modem pace instead.
   * - B
     - irq
     - ``a`` expected level
     - check ``irq`` three ``core_clk`` edges after the command
   * - C
     - first-cycle access
     - ``a`` 0 for ``core_rst_n`` or 1 for ``fab_rst_n``, ``b`` address,
       ``c`` data
     - start a reset pulse of 8 cycles and, in the first cycle after it
       ends, present an AHB write of ``c`` to ``b`` (``a`` = 1) or the next
       stream beat (``a`` = 0), which must complete correctly
   * - F
     - end
     - none
     - check that nothing more arrived, print the figures and end

The testbench models a bus with ``rcs_top`` as its only slave, so
``ahb_hready`` is ``ahb_hreadyout``. It drives inputs at falling edges of
their clock and samples outputs at rising edges.

The reset windows of the interface are checked to the edge. After
``core_rst_n`` rises, ``s_axis_tready``, ``m_axis_tvalid``,
``decision_valid`` and ``irq`` must be low at the first three ``core_clk``
edges, and ``s_axis_tready`` must be high at the fourth, because nothing else
holds it low after a core reset. After ``fab_rst_n`` rises, ``ahb_hreadyout``
must be low at the first four ``fab_clk`` edges and high at the fifth, unless
a transfer is then in its data phase.

The bench also takes ``ahb_hrdata`` to hold its value except in the
completion cycle of a read (and at a fab reset, which clears it). The
interface does not require this, but the block does it, and the check finds
read data that leaks onto the bus between accesses.

Meaning for the model
~~~~~~~~~~~~~~~~~~~~~

The model runs the commands at the level of subframes. A case must give
enough time for the outcome not to depend on the exact cycle:

* a commit is written at least 50 ``core_clk`` cycles before the subframe
  start that is to take it;
* a drain is taken to end before the engine start of the second subframe
  after the decision, and a case that relies on a lane being free has at
  least one drain wait or enough idle time before that subframe;
* a reset pulse falls inside a subframe's fill, after every earlier
  subframe has been processed and drained, so the subframe being filled
  is cleared with the rest of the domain.

Runs
----

The testbench has at most twelve runs, chosen by ``+test=NAME``, each
ending in ``BENCH PASS`` or ``BENCH FAIL``. The cases are written for
``LANES`` = 3.

The sign-off tool takes at most twelve runs from the design's bench, and
all twelve are in use. The ``neighbours`` run therefore goes in as a second
bench of the same testbench (``[[extra_bench]]`` in the sign-off
configuration). The tool counts it in the bench and mutant checks, but not
at a release run.

In the ``gate``, ``levels`` and ``saturation`` runs some decisions have an
energy within one threshold step (2**18) of their threshold, on either side,
so that a small error in the energy or the compare changes the decision.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
   * - ``workload``
     - paced subframes (last REs 1,400 cycles apart), all three lanes at
       levels 0 to 3 on every port kind, random data with a channel. It
       prints ``FIGURE decision_latency_cycles`` and
       ``FIGURE data_re_per_cycle``.
   * - ``backpressure``
     - back-to-back stream with decoder back-pressure during drains, three
       drains queued by one subframe, and at the end a subframe-start beat
       right after the beat that closes a subframe while the engine is busy,
       followed by ``SF_LOAD`` and ``COMMIT`` writes and no further start
       (``COMMIT`` stays busy, ``IRQ_STATUS`` bit 18 clear)
   * - ``core_reset``
     - core reset alone in mid-traffic, configuration write and commit
       during the reset, stream beat in the first cycle after it ends
   * - ``fab_reset``
     - fabric reset alone in mid-traffic with a commit in flight, which the
       core still takes whole while the registers keep it and refuse
       writes, AHB access in the first cycle after it ends, the core going
       on with its block
   * - ``ports``
     - one hypothesis on each of ports 107 to 110 (107 beside 108, 110
       beside 109 on the same PRBs) and distributed candidates seen as
       distributed, 108, 109 and 110, in three waves because there are more
       hypotheses than lanes, and a level-2 candidate with the DMRS of
       TS 36.211 in all four symbols at half its energy in ``DET_THR``
   * - ``nacc``
     - eight repetitions (level 3) across two DMRS blocks with ``N_acc`` = 4
       and across the wrap of the subframe number, seen with ``N_acc`` = 1
       and one subframe late, ``N_acc`` = 4 on every lane with a block that
       wraps into the next radio frame, a candidate seen with another
       ``n_id``, and ``N_acc`` = 4 candidates that start one and two
       subframes after a block boundary (a short first block, and a block
       boundary crossed between repetitions)
   * - ``gate``
     - both sides of the correction gate, phase only and phase and
       frequency, each branch on every lane, one slot weak on either side,
       and zero pilot sums under a zero gate threshold
   * - ``framing``
     - first symbol 0 and 2, an early subframe start that cuts the last
       repetition of a running hypothesis (decided on time, with that
       repetition taken as zeros), an overlong subframe, a short symbol, and
       at the end a subframe-start beat right after a short symbol that loses
       a subframe, followed by ``SF_LOAD`` and ``COMMIT`` writes and no
       further start (``COMMIT`` stays busy)
   * - ``overlap``
     - a hypothesis written while the previous subframe is in the engine,
       a running hypothesis replaced, refusal while draining and refusal of
       a late start
   * - ``levels``
     - every level from 0 to 8 (1 to 256 repetitions) on every lane, level 8
       in two phases of 256 subframes
   * - ``saturation``
     - full-scale input, including -2048, at the first repetition and at
       saturation of the stored sums, a slot correlation above 2**33 that
       turns by 90 degrees, gates that never open against full-scale sums,
       and single repetitions on every lane whose energies lie exactly at the
       threshold and 64 below it
   * - ``registers``
     - register map, error responses (including ``HYP_A`` and ``HYP_B`` of
       lanes at or above ``LANES``), a ``COMMIT`` write with bit 0 clear,
       interrupt enables and W1C, including an event just after a W1C of its
       own bit
   * - ``neighbours``
     - single repetitions whose only counted PRB follows a PRB with strong
       pilots of the other two lanes, one in each CDM group, with the weak
       lane 64 below its threshold, on each lane in turn

Modem pace run
--------------

The ``modem`` case is not one of the twelve runs. You run it from the
project root with ``+test=modem +pace=modem`` on the bench binary that
``make bench`` builds (``build/signoff/bench/bench/obj/bench``), with
``+period_ns=8.138`` as the bench check adds it.

The plusarg ``+pace=modem`` sends the subframes after the case's pace
command at the modem's rate. The first subframe start after that command
fixes the timeline, and each later start comes exactly 122,880 cycles
after the one before. Within a subframe each symbol's burst of 72 REs
starts at its time in the specification (FFT timing), and a burst that
cannot start on time is an error. The case runs every lane at level 2 from
the first paced subframe, so all three lanes combine for three subframe
periods before they decide.

The run prints ``FIGURE modem_window_start_ns`` at the second paced
subframe start and ``FIGURE modem_window_end_ns`` exactly 122,880 cycles
later. You can take the power of one whole subframe period from this
window. It holds one subframe's REs and engine pass with every lane
running. The run takes about 471,000 cycles (3.83 ms) and ends with
``BENCH PASS`` after every decision and decoder beat has been checked
against the model, as the other runs do.

Sign-off's power check takes this run as its workload through
``signoff/rcs_top_modem.toml``, which includes the release configuration
and sets the workload and the window::

    signoff run signoff/rcs_top_modem.toml --only power --out build/signoff/modem

On the release database it gave 34.05 mW and 34.05 uJ per subframe
period, with all pins annotated (run 025). ``scripts/power_units.py``
splits that run's ``power/instances.tsv`` by unit.

The configuration holds the block to the target at the modem's rate:
``power_mw`` at most 6.81 and ``workload_energy_nj`` at most 6,810. Over
the window of one 1 ms subframe period the two bounds are the same
figure. ``make signoff`` runs it on the database that it builds, with the
checks that its goals need, since the included limits also set goals on
the bench and the die::

    signoff run signoff/rcs_top_modem.toml -D stage=eco --only bench,placement,power,goals \
      --out build/signoff/rcs_top_modem

Its failure fails the target. ``scripts/power_split.py`` then writes the
run's split by group and by unit to ``build/flow/reports/modem_power.rpt``.
``make flow-signoff-modem`` runs these two steps alone on the database in
the build. On the release database it failed on the two power goals
(34.051 mW and 34,051 nJ) and passed the bench and die goals.

Fab reset phase run
-------------------

A fab reset leaves the core with the block that it has taken (interface
description, Resets). A reset that falls near the ``core_clk`` edge at which
the core takes a block, or while a commit is in flight, is the case to
check. The testbench
``tb/rcs_reset_phase_tb.sv`` sweeps that case. It reads the core's copy of
the block (``u_regs.u_cdc_cfg.cfg``) inside the design, which a run of the
sign-off bench may not do, so it is a testbench of its own and not one of
the twelve runs. You run it with::

    scripts/reset_phase.sh

``make reset-phase`` does the same. The script builds the testbench with
Verilator and the kit's cell and memory models, runs it, and fails unless
its last line is ``BENCH PASS``. Its header shows how to see it fail on a
faulty copy of the crossing, and sign-off plants the same fault
(``clear_in_flight``, a clear of the block registers that does not wait for
the commit in flight).

The run first loads a level-8 hypothesis on every lane, so that every lane
runs through the whole sweep and none can decide in it. It then takes one
step for each reset offset and situation, 95 in all. A step writes a block
whose ``nb_prb0`` and 18 thresholds differ from the copy's, presents a
subframe start so that the edge at which the core takes a block is known in
advance, and drops ``fab_rst_n`` for six ``fab_clk`` cycles at an offset
from an anchor edge. The offsets are -4000, -3000, -2000, -1000, -500,
-100, -10, -3, -1, 0, 1, 3, 10, 100, 500, 1000, 2000, 3000 and 4000 ps,
placed at the testbench's 1 ps resolution. ``fab_clk`` runs free, so its
phase differs from step to step.

.. list-table::
   :header-rows: 1

   * - Situation
     - State at the reset
     - Anchor edge
     - Copy after the step
   * - commit in flight, before the take
     - committed, request in the core
     - four ``core_clk`` edges before the take
     - old or new block
   * - commit in flight, long before the take
     - committed, request in the core
     - 40 ``core_clk`` edges before the take, after a start beat presented
       48 edges ahead
     - old or new block
   * - commit in flight, at the take
     - committed, request in the core
     - the take
     - old or new block
   * - commit acknowledged
     - taken, acknowledge on its way back
     - two edges after the take
     - new block
   * - idle
     - written, not committed
     - the take
     - old block

A step fails on any of these:

* The copy is neither the old block nor the new one at a rising
  ``core_clk`` edge or at a change, for example a mix of the two or a
  cleared block. The message names each field of the copy by the block it
  came from.
* The copy returns to the old block after it has held the new one.
* The copy at the reset does not match the situation, or the copy after the
  step is not one that the table allows.
* ``COMMIT`` still reads busy after three more subframe starts. While it
  reads busy the testbench sends subframes, so a commit that is completed
  at a later subframe start passes.
* ``LANE_STATUS`` does not show every lane running, ``SF_NOW`` does not
  count on from the last number, or a decision arrives.

Each step prints its offset, situation and outcome, and the run ends with a
count of the steps that kept the old block, took the new one or held
neither.

On the routed netlist
~~~~~~~~~~~~~~~~~~~~~

You run the same testbench on the netlist of the database that sign-off
judges, the ECO stage's, with::

    scripts/reset_phase_netlist.sh build/flow/eco.odb

``make reset-phase-netlist`` does the same, and takes another database as
``DB=``. The script writes the netlist of the database with OpenROAD and
builds the testbench on it with Verilator and the kit's cell and memory
models, so the run covers synthesis, scan insertion and the ECO stage. The
testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` at zero, their
functional values.

In the netlist the copy is 574 flip-flops, each named after its bit of the
register (``cfg[0]`` to ``cfg[573]``). The script finds them in the
database and generates the file that gathers the copy from their outputs,
so the netlist run checks every bit that the RTL run checks. It fails if a
bit has no flip-flop or more than one, as it would where synthesis had
removed or merged a bit.

The run is zero delay. Cell and wire delays are not simulated, so the run
shows the logic of the reset path and not its timing. The flip-flops and
memories alone have an output delay of 0.1 ns, so that a flip-flop late in
a clock tree does not take the new value of one early in it, and the copy
therefore changes 0.1 ns after the take edge. The script's copy of the cell
models leaves out their timing checks, because Verilator drives the
delayed inputs of a cell only from its setup and hold checks and would
hold the flip-flops in reset.

The script's header shows how to see it fail on a copy of the netlist in
which the register that notes a commit in flight (``flight_seen``) is held
at zero. A fab reset then clears the block registers with a commit in
flight, the netlist counterpart of ``clear_in_flight``.

Runs from random register values
--------------------------------

Registers without reset start at any value, so the block's outputs after
its resets must not depend on their start. You check this with::

    scripts/random_start.sh

``make random-start`` does the same. The script builds the bench with
Verilator, the kit's cell and memory models and an output monitor, and
runs each of the twelve runs four times: from all registers at zero
(``+verilator+rand+reset+0``) and from random values at seeds 1 to 3
(``+verilator+rand+reset+2``). The monitor prints every output of
``rcs_top`` at each falling ``core_clk`` edge once both resets have been
low. The script fails unless every run ends with ``BENCH PASS`` and every
random start gives the same outputs as the start from zeros, cycle by
cycle. It takes about a minute.

Its header shows how to see it fail on a copy of the egress in which the
word pointer has no reset. With that copy the runs from seed 2 fail and
their outputs differ from the runs from zeros.

Results
-------

``make bench`` runs the twelve runs and the fab reset phase run, and
``make mutants`` the mutation analysis and the line and branch coverage of
the twelve runs and the ``neighbours`` case. The figures below come from
the bench, mutant and proof runs on commit ``32182b0``, whose RTL is the
release 1.1 RTL, unless a run is named.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Twelve runs
     - 12 of 12 pass, and the bench check passes 16 of 16 items
   * - Decision latency, ``workload``
     - at most 1,122 cycles after the last RE, against 1,475
   * - Data-pass throughput, ``workload``
     - 1.000 RE per cycle
   * - Fab reset phase run
     - 95 steps, none failed
   * - Planted fault ``clear_in_flight``
     - the phase run fails (run 021 and every release since)
   * - Runs from random register values
     - the twelve runs and ``neighbours`` pass from zeros and from seeds 1
       to 3, with the same outputs in every cycle after the resets, the
       decoder beat compared only with ``m_axis_tvalid`` and a pass bit
       only with its ``decision_valid``. With the reset taken off the
       egress word pointer in a copy, the check fails.
   * - Clock-gate proofs
     - every unit passes (register file 15 s, ingress 1 s, egress 4 s,
       pilot correlator 28 s, detector 11 s, sequencer 17 s and its hold
       proof 39 s, Gold generator 4 s), and each fault case fails
   * - Sequencer against release 1.0.1
     - the outputs are equal, by an induction that closes at depth 8, in
       25 s, and both fault cases fail (commit ``6824571``, whose RTL is
       the release 1.1 RTL)
   * - Fab reset phase run on the routed netlist
     - 95 steps, 19 ending with the old block, 76 with the new, none
       failed, all 574 bits of the copy found, at zero delay (run 028)
   * - Power at the modem's rate, ``+test=modem +pace=modem``
     - 3.65 mW and 3,646 nJ per subframe period over the second period, at
       the typical corner (run 028, an estimate; 34.05 mW in run 025)
   * - Mutants
     - 28 of 30 caught (at least 85% required). The survivors are
       ``u_gold.phase[0]`` held at 1, which the proofs of ``make
       prove-gold-phase`` show to change no output, and ``u_gold.ready``
       never reset (see Survivors of the clock-gated RTL).
   * - Control mutants
     - 20 of 20 caught with the ``neighbours`` case, 19 of 20 by the
       twelve runs alone (at least 70% required)
   * - Coverage
     - 99.46% of lines and 96.61% of branches, against at least 90% of
       each
   * - Bench on the synthesized and routed netlists
     - 24 of 24 items (runs 027 and 028)

The runs leave ten points unreached. Two are behaviour that the interface
description gives and no run exercises: a core-backed access that waits
for the reply of one cut by a fab reset, and a core reset during the wait
of a core-backed access. Three are address phases that the testbench's bus
never presents: in the two cycles after a reset, which needs another slave
on the bus, and in the last cycle of an error response. The others are the
test-mode bypass of the reset synchronizers, which the scan shift check on
the routed netlist exercises (run 019), the sequencer's clamp of levels
above 8, which the commit already clamps, and the default branches of two
state machines.

Surviving mutant of the Gold phase register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one survivor of the mutation analysis holds bit 0 of ``u_gold.phase``
at 1 for every reader (``rcs_gold.sv`` line 196, pin Q of the phase
register). The sign-off tool's own equivalence proof of it was undecided
in its time limit. With the bit held, IDLE reads as LOAD and ALIGN as RUN.
During a run the mutant steps exactly as the original, because the count
is never zero in the ALIGN cycle. While ``ready`` is high it keeps running
its last lane again and rewrites that lane's four parts of ``seq`` from
the samples of the last start. The sequencer reads ``gold_seq`` only when
it loads ``start_bits`` at engine start, so the rewrite could reach an
output only if the samples changed between a start and the next engine
start. No bench run can catch the mutant in the ``func`` mode, and the
proofs below show that no input sequence can. You run them with::

    scripts/prove_gold_phase.sh

``make prove-gold-phase`` does the same. The script runs each proof with
SymbiYosys and yices under a time-out and prints ``prove_gold_phase:
PASS`` only when every proof passes. A time-out, a failed or undecided
induction, or a missing tool fails it. Two fault cases show it failing:
``scripts/prove_gold_phase.sh scan`` runs the crossing proof with the
shift enable left free, where the clock gate loads the core copy at every
edge, and ``scripts/prove_gold_phase.sh datapath`` gives the mutant a
second fault (bit 5 of its ``x2`` register stuck at 0), which fails both
generator segment proofs.

The sequencer and the Gold generator have clock gates of their own. The
proofs other than ``cfg_take.sby`` hold those gates open
(``tests/formal/clock_gates/cell_open.sv``), and the clock-gate proofs
show that each gated unit agrees with its open copy on every register at
every step, so the claims carry over to the gated units.

The results in the table come from one run of ``make prove-gold-phase`` on
commit ``491b6e6`` (times of the runs on commit ``027363d``),
which took about 91 s in all.

.. list-table::
   :header-rows: 1

   * - Proof
     - Claim
     - Model
     - Result
   * - ``cfg_take.sby``
     - The core copy of the block changes only at a ``core_clk`` edge after
       a cycle with a take, or under the core reset.
     - ``rcs_cdc_cfg`` alone with both clocks free (``multiclock on``) and a
       model of the clock gate cell (a latch open while the clock is low,
       and the gated clock), ``scan_en`` at 0, from any state
     - PASS by 4-step induction in 6 s
   * - ``seq_load.sby``
     - Two sequencers with the same inputs, whose ``gold_seq`` agree only in
       engine start cycles, show the same outputs in every cycle.
     - two copies of ``rcs_sequencer`` from a core reset, every register
       asserted equal, every ``start_load`` copy asserted equal to
       ``eng_start``
     - PASS by 1-step induction in 35 s
   * - ``top_start.sby``
     - At every engine start the Gold generator is ready and its inputs
       have not changed in any cycle since its last start, which came
       after the last core reset.
     - ``rcs_top`` from a core reset, with the register file, lanes, pilot
       correlator, CORDIC, detector, egress and input buffer macros cut
       out, so their outputs are free in every cycle. The core copy of the
       block is free too and may change only after a take, as
       ``cfg_take.sby`` shows.
     - PASS by 1-step induction in 4 s
   * - ``gold_segment.sby``, task ``run``
     - From a start, the generator and its mutant step together through
       the run of every lane (``ready``, ``done``, lane, part, counts,
       samples, phase selects and stepping registers equal, the phase
       equal or ALIGN read as RUN). After the last lane's finish both have
       the same ``seq`` in all four parts, and the mutant is idle on the
       last lane with its phase selects clear.
     - ``rcs_gold`` and a copy mutated by Yosys's ``mutate`` at proof time,
       shared inputs, free in every cycle after the start. Every register
       of both is free in the start cycle.
     - PASS by 4-step induction in 24 s
   * - ``gold_segment.sby``, task ``loop``
     - A rerun of the last lane in the idle mutant steps with a run of that
       lane in the original from its LOAD cycle with the same samples.
       Both leap with the same ``x1`` and ``x2`` at each of the lane's four
       parts, so they write the same four parts of ``seq``. Afterwards the
       mutant is idle on the last lane again, at part 0, with its samples
       unchanged.
     - the same pair. The mutant's inputs hold and give it the same
       samples, and the original has inputs of its own, free in every
       cycle. Both start at part 0. Counts, stepping registers and ``seq``
       are free at the start.
     - PASS by 4-step induction in 20 s
   * - ``gold_segment.sby``, task ``step``
     - Without a start, ``ready`` never falls, an idle original keeps its
       phase and ``seq``, and a mutant on the last lane keeps its lane and
       the other lanes' ``seq``.
     - the same pair, one step from any state
     - PASS in 2 s

The claims join as follows. ``ready`` is 1 after a core reset in both
generators and stays so until a start (``step``), falls in both at a
start and rises in both at the last finish (``run``), so ``gold_done`` is
the same in every cycle. At an engine start the generator is ready and
its inputs have held since the last start (``top_start``). That start's
run leaves both with the same ``seq`` and the mutant idle on the last
lane (``run``). Each rerun after it writes the value that the original's
own run of that lane wrote, because that run started from a LOAD cycle
with the same samples and does not depend on the inputs, and each rerun
leaves the mutant idle on the last lane again (``loop``). Neither
generator writes another lane's ``seq`` while idle, and the original
writes none (``step``). So ``gold_seq`` is the same at every engine start,
and the sequencer's outputs are the same in every cycle (``seq_load``).
Only the sequencer reads ``gold_done`` and ``gold_seq`` in ``rcs_top``.
No output of ``rcs_top`` can therefore differ between the design and the
mutant, in any input sequence that begins with a core reset and holds
``scan_en`` at 0.

The mutant stays a survivor in the sign-off tool's count (29 of 30),
since its own proof did not decide it. What the proofs do not cover:

* ``scan_en`` high outside the test modes. The clock gate then loads the
  core copy of the block at every edge, so the generator's inputs can
  change while it idles, and the proofs say nothing about the outputs.
* starts from a state that no core reset reaches, such as the all-zero
  start of the sign-off tool's own proof. The generator segment proofs
  hold from any state, the others from a core reset.
* the units that ``top_start.sby`` cuts out, which only widen what the
  proof allows, and the clock gate, which is proved on a model of the
  cell and not on the kit's own model.
* the joining of the claims above, which is the reasoning of this section
  and not a proof of its own.

Survivors of the clock-gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release RTL (commit ``32182b0``) two mutants survive in the draw
over all modules, ``u_gold.phase[0]`` held at 1 and ``u_gold.ready``
without reset (28 of 30 caught), and the ``neighbours`` run catches the
one control survivor (20 of 20, 19 of 20 by the twelve runs alone). The
rest of this section was written for the RTL of commit ``cf718b9``, in
which the lanes had lost their datapath resets, and the lanes' rows apply
to that RTL only. There, the clock gates and the removed datapath resets
left five survivors in the mutation analysis: three of 30 in the draw over all modules (27 caught) and
two of 20 in the control draw (18 caught). The mutant bench starts every
register at ones, so a lost reset shows only where the reset value is 0 or
where a core reset comes in mid-run. The table gives the status of each.
With the ``neighbours`` run the analysis catches 27 of 30 and 19 of 20. A
release run counts the design's own bench alone, which catches 18 of the
20 control mutants.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``u_gold.phase[0]`` held at 1
     - equivalent, proved by ``scripts/prove_gold_phase.sh`` (see Surviving
       mutant of the Gold phase register)
   * - ``g_sum[0].held_first`` of the detector never loaded
     - caught by the ``neighbours`` run
   * - ``u_gold.ready`` without reset
     - equivalent, by the argument below
   * - ``u_lane0.write_request`` without reset
     - equivalent, by the argument below
   * - ``u_lane1.store_tail`` fed from entry 8 of the rotation store
       instead of entry 0
     - equivalent, by the argument below

Without ``held_first`` lane 0 never clears its four detector sums at the
first RE of a PRB. It then adds its own sums to the items that the window
rotated in from another lane, which are that lane's sums of the PRB before.
In the twelve runs the error stayed within the margin of every decision of
lane 0. The ``neighbours`` run puts a lane 64 below its threshold behind sums about 50
times the threshold, and the mutant passes it.

``ready`` takes 0 at every Gold start and 1 at the last lane's finish, and
holds otherwise, so after the first start that follows a core reset the
mutant's ``ready`` equals the design's. ``gold_done`` is read only by the
sequencer, and only together with ``buf_ready`` when it leaves IDLE. The
``top_start.sby`` proof shows that every engine start follows a Gold start
made after the last core reset. Before that Gold start, the design's
``gold_done`` is 1, so ``buf_ready`` must stay 0 there, and the mutant's
value is never used.

``write_request`` drives only the shift and the tail of the rotation store.
Without its reset it can hold 1 through a core reset, and the lane's next
gated clock edge then shifts the store once more. That edge comes when the
lane is next enabled, before the pilot pass, and no rotation factor can
arrive before the correction. A lane whose rotation is not one gets all 14
entries written in the correction before its data pass reads the store,
and a lane at rotation one never reads it, so the extra shift changes
nothing that is read.

The data pass turns the store once per finished symbol, feeding entry 0
back to the tail, and the mutant feeds entry 8 instead. A value fed to the
tail at shift ``t`` reaches entry 1 only at shift ``t + 12`` and entry 0 at
shift ``t + 13``. From first symbol 0 the pass reads entry 1 last after 12
shifts and entry 0 last after 13, in the second symbol of the last DMRS
pair, and a later first symbol reads after fewer shifts. No fed-back value
is therefore read before the next correction writes all 14 entries again.

These three arguments are reasoning on the RTL and not proofs of their own.
A formal proof of the two lane mutants needs the lane, the sequencer and the
pilot correlator together, and none was run.

Clock-gate proofs
~~~~~~~~~~~~~~~~~

``scripts/prove_clock_gates.sh`` builds two copies of a unit, one with
every gate held open and one with the latch model of the gate cell, and
proves by induction that every register of the two copies agrees at every
step, with the clocks, resets, ``scan_en`` and every input free. You run
one unit with ``scripts/prove_clock_gates.sh UNIT``. The script fails for
a unit that times out or whose induction is undecided.
``scripts/prove_clock_gates.sh fault UNIT`` gives the gated copy a cell
that opens only in shift, and ``scripts/prove_clock_gates.sh enable FAULT``
drops one term of an enable in a copy of the unit's RTL. Both must fail.
Every new gate is proved this way, those of the register file and the
crossings and those whose enable has a reset or mode term included, so no
enable rests on the bench alone. The bench holds ``test_mode`` and
``scan_en`` at 0, and it exercises the enables in function only.
``make prove-clock-gates`` proves every unit and the hold proof. On commit ``491b6e6`` (times of the runs on commit ``027363d``) the whole
target took 178 s.

Two kinds of gate need more than an open copy. The gates of the core
copy of the configuration block and of each lane are load enables, and a
lane's enable is one of its inputs. For these the open copy loads the
registers behind the gate only while the enable or ``scan_en`` is high, so
the proof shows that the gate passes exactly those edges. It does not show
that the enable is high whenever the unit has work. For the lanes that is
the sequencer's ``lane_enable``, which rests on the bench. In a copy of the
RTL with either term of it dropped (``lane_run`` or ``draining``), all
twelve runs fail. The CORDIC's operands load while their valid bit is low,
so its open copy differs from it in registers that nothing reads. Its
proof compares them only while their valid bit is high.

.. list-table::
   :header-rows: 1

   * - Unit
     - Command
     - Model
     - Faults that must fail
   * - ``regs``
     - ``scripts/prove_clock_gates.sh regs``
     - ``rcs_regs`` with both crossings and ``rcs_irq``, 4-step induction,
       PASS in 22 s. The open copy loads the core copy of the configuration
       block only after a take or while ``scan_en`` is high, so the proof
       compares the core copy too.
     - ``fault regs``, ``enable regs_clear`` (the clear dropped from the
       block gate), ``enable regs_reply`` (the reply dropped from the
       access gate), ``enable regs_event`` (the events dropped from the
       event gate) and ``enable regs_take`` (``block_pending`` dropped from
       the gate of the core copy), which fails the induction step only
   * - ``ingress``
     - ``scripts/prove_clock_gates.sh ingress``
     - ``rcs_ingress`` with the input buffer macros cut, so their read data
       are an input shared by both copies and their inputs are compared,
       4-step induction
     - ``fault ingress``, ``enable ingress_done`` (``eng_done`` dropped
       from the framing gate)
   * - ``egress``
     - ``scripts/prove_clock_gates.sh egress``
     - ``rcs_egress``, the lane read data an input, 4-step induction
     - ``fault egress``, ``enable egress_beat`` (the beat taken dropped),
       which fails the induction step only
   * - ``pilot_corr``
     - ``scripts/prove_clock_gates.sh pilot_corr``
     - ``rcs_pilot_corr``, 2-step induction
     - ``fault pilot_corr``, ``enable corr_result`` (the CORDIC result
       dropped from the enable)
   * - ``detector``
     - ``scripts/prove_clock_gates.sh detector``
     - ``rcs_detector``, 2-step induction. The outputs of the squarer
       trees are inputs shared by both copies. They are the same function
       of registers that the proof compares, and with the trees in place
       the solver did not finish the induction step within 300 s.
     - ``fault detector``, ``enable detector_decide`` (the decision dropped
       from the enable), which fails the induction step
   * - ``sequencer``
     - ``scripts/prove_clock_gates.sh sequencer``
     - ``rcs_sequencer``, 4-step induction, and the hold proof
       ``sequencer_hold``: a copy without the holds on ``engine_busy``
       agrees with the unit on every register at every clock step from a
       reset (12-step induction), so the holds never act and eight idle
       cycles settle the engine before the gate closes
     - ``fault sequencer``, ``enable sequencer_engine`` (the gate opens only
       outside IDLE), ``enable sequencer_drain`` (two idle cycles instead
       of eight, judged by the hold proof)
   * - ``gold``
     - ``scripts/prove_clock_gates.sh gold``
     - ``rcs_gold``, 6-step induction, PASS in 5 s. The 660-step leaps of
       ``x1`` and ``x2`` are inputs shared by both copies. They are the same
       function of registers that the proof compares, and with them in
       place the proof took 194 s.
     - ``fault gold``, ``enable gold_start`` (the gate ignores ``start``)
   * - ``lane``
     - ``scripts/prove_clock_gates.sh lane``
     - ``rcs_lane``, 4-step induction, PASS in 16 s. The open copy loads
       every register only while ``enable`` or ``scan_en`` is high. The
       combining memory is cut, so its read data are an input shared by
       both copies, and each access is recorded at the macro's own clock
       and compared. The outputs of the multiplier trees are inputs shared
       by both copies. With the trees in place the proof took 116 s at
       depth 2.
     - ``fault lane``, ``enable lane_shift`` (``scan_en`` dropped from the
       gate, whose enable is a single input)
   * - ``cordic``
     - ``scripts/prove_clock_gates.sh cordic``
     - ``rcs_cordic``, 2-step induction, PASS in 16 s. The operands, sign
       copies, tags and results are compared while their valid bit is high
       and read as zero otherwise. The valid bits are compared as they are.
     - ``fault cordic``, ``enable cordic_output`` (the output valid bit
       dropped from the enable), which fails the induction step only

Sequencer against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 put the sequencer's engine behind the clock gate
``u_engine_gate`` and made its engine registers hold while ``engine_busy``
is low. ``scripts/prove_previous_sequencer.sh`` proves that the sequencer
in ``rtl/`` gives the outputs of the release 1.0.1 sequencer, which had
neither. You run it with ``make prove-previous-sequencer``, and ``make ci``
runs it too. The release 1.0.1 sequencer and package are copies in
``tests/formal/previous_sequencer/``. Each names on its first line the
``git show`` command that wrote it, and the script compares it with commit
``e7449be`` when the git history is there. The script first applies
``tests/formal/previous_sequencer/mends.patch`` to a work copy of the
release sequencer. The patch gives it four 36-bit DMRS parts per running
lane and ``bc_part``, which numbers DMRS symbols 5, 6, 12 and 13 as parts 0
to 3. It must apply without fuzz, so a changed release copy stops the run.

The two versions take the same inputs in a miter. The reset is low in the
first cycle, and after that the reset, ``scan_en`` and every other input
are free. Registers without a reset start free in both versions. The
engine's gate cell is held open, so that the holds do the gating and
``scan_en`` reaches nothing. The latch model of the cell is covered by the sequencer's clock-gate proof
(see Clock-gate proofs), in which every register behind the latch agrees
with the copy whose gate is held open. A run of this proof with the latch
model and a free clock did not close at depth 16, because the solver can
spend all steps but the last without a clock edge and so skip the drain.

The miter compares the valid and control outputs in every cycle, and each
data output only in the cycles in which its consumer takes it. The
qualifier is the release 1.0.1 output, which is itself compared in every
cycle. A one-bit output that register copies widen is compared copy by
copy with the bit of release 1.0.1, so such copies need no change to the
proof. A new port does, since the miter must name every port of both
versions or the script fails.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Compared
   * - ``eng_start``, ``eng_done``, ``eng_rd_en``, ``bc_valid``,
       ``bc_read``, ``bc_rot_shift``
     - every cycle, each copy
   * - ``lane_enable``, ``lane_run``, ``lane_first``, ``lane_halve``,
       ``lane_last``, ``ev_refused``, ``lane_running``, ``lane_draining``,
       ``lane_pending``
     - every cycle
   * - ``gold_hyp``
     - every cycle, since the Gold generator takes it at its own start,
       which the sequencer does not see
   * - ``run_nb_prb0``, ``run_first_sym``
     - every cycle, since the correlator and the detector take them at
       points of the run that the sequencer does not see
   * - ``eng_rd_addr``
     - with ``eng_rd_en``
   * - ``bc_dmrs``, ``bc_pair``, ``bc_re_i``, ``bc_re_q``,
       ``bc_rot_select``, ``bc_symbol``, ``bc_prb``, ``bc_carrier``
     - with ``bc_valid``
   * - ``bc_pilot``, ``bc_high``
     - with ``bc_valid``, each lane's bit with the release's bit of its
       pair of lanes (one copy per lane since release 1.2, one per two
       lanes before)
   * - ``bc_addr``
     - with ``bc_valid`` or ``bc_read``
   * - ``bc_part``
     - with ``bc_valid`` and ``bc_dmrs``, since a lane strips only DMRS REs
       with it
   * - ``lane_shift``, ``lane_seq``, ``lane_group_a``, ``lane_group_b``,
       ``lane_cover``, ``lane_prb_mask``, ``lane_gate_thr``,
       ``lane_det_thr``
     - lane ``l``'s field with ``lane_run[l]``

The proof is a k-induction from a correspondence between the two
versions' registers, which the miter states as assertions. The engine
registers are equal in every cycle, also while the gate is closed, since
the eight idle cycles of the drain bring release 1.0.1's registers to the
values that the held registers keep. The registers behind the outputs are
held by the output comparisons alone.

.. list-table::
   :header-rows: 1

   * - Registers of both versions
     - Equal
   * - ``state``, ``lane_index``, ``pilot_active``, ``pilot_select``,
       ``pilot_counting``, ``data_active``, ``run_load``, ``lost_q``
     - every cycle
   * - ``chunk_symbol``, ``chunk_prb``, ``chunk_step``, ``pilot_symbol``,
       ``data_phase``
     - every cycle
   * - ``read_issued``, ``read_wait``, ``read_back``, ``held``,
       ``back_valid``
     - every cycle
   * - ``pick``, ``pick_low``, ``pick_high``, ``pick_held``,
       ``command_select``
     - every cycle
   * - each lane's ``finished``, ``draining``, ``start_bits``,
       ``prepare_load``, ``start_load``
     - every cycle
   * - ``held_re``
     - while a ``pick_held`` copy is set. Release 1.0.1 resets it and the
       current RTL does not.
   * - each lane's ``prepare_bits`` (thresholds and start tests)
     - once the lane's first PREPARE after a reset has loaded them. Until
       then the engine is in IDLE, or in PREPARE at or before the lane.

``scripts/prove_previous_sequencer.sh fault NAME`` plants a fault in a copy
of the RTL, and the proof must fail. ``scripts/prove_previous_sequencer.sh
depth N`` runs the proof at another depth. A proof whose induction does not
close is reported UNDECIDED with its base case as BOUNDED and its depth,
and the script fails, also when it runs past its time-out of 900 s. The
runs below are on commit ``491b6e6`` (times of the runs on commit
``027363d``). On commit ``2923abf`` the proof took 155 s run alone, and
more than 300 s, its earlier time-out, in one run of ``make ci`` beside
the flow and the other proofs.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``scripts/prove_previous_sequencer.sh``
     - PASS, the induction closes at depth 8 of the 12 run, in 51 to 66 s
   * - ``scripts/prove_previous_sequencer.sh depth 7``
     - UNDECIDED, base case BOUNDED 7
   * - ``scripts/prove_previous_sequencer.sh fault drain`` (two idle
       cycles instead of eight)
     - FAIL at step 4 from the reset. The gate closes two cycles after the
       reset, and ``read_back`` stops before it has settled.
   * - ``scripts/prove_previous_sequencer.sh fault start``
       (``state_next != IDLE`` dropped from ``engine_busy``, the gate's
       enable and every hold)
     - FAIL at step 10 from the reset, where lane 0's ``prepare_load`` and
       ``pick`` miss the cycle that leaves IDLE
   * - ``scripts/prove_previous_sequencer.sh fault part`` (symbol 6
       numbered as part 0)
     - FAIL at step 11 from the reset

Proofs against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 put the units behind clock gates and made many data registers
load only when their stage is valid, and release 1.2 added register copies
of valid bits. ``scripts/prove_previous_release.sh`` (``make
prove-previous-release``) proves each unit that changed since release 1.0.1
(commit ``e7449be``) against its own RTL at that release. The sequencer,
whose proof is in Sequencer against release 1.0.1, and ``rcs_top`` are the
only changed units that are not in these proofs.

The release's files are committed in ``tests/formal/previous/rtl``, so you
need no git history to run the proofs. Each copy starts with a line that
names the command that wrote it, ``scripts/prove_previous_release.sh
generate``. When the history is there, every run checks the copies against
the commit and fails if one differs.

Each run applies ``tests/formal/previous/mends.patch`` to work copies of
the release's Gold generator, lane and ingress. The patch gives them the
same four DMRS parts and part select as the current RTL, N_acc 4 blocks on
absolute subframe numbers, and ``ready`` dropped at once after a closing or
short-symbol beat, each written in the release's own structure. It must
apply without fuzz, so a changed release copy stops the run. The committed
copies stay equal to commit ``e7449be``. The proof reads the work copies
with every ``rcs_`` name prefixed by ``previous_``.

A small miter per unit in ``tests/formal/previous`` feeds both copies the
same inputs and asserts the equalities of the table below. SymbiYosys
proves them by k-induction, except for the Gold generator, which it proves
by PDR (``abc pdr``). Each bit of a 660-step leap is the parity of about 15
state bits, and yices did not finish the induction step through the leaps
of both copies. The model is as follows.

* Both copies hold their clock gate cells open. The gates that release 1.1
  added are proved in Clock-gate proofs. The CORDIC's gate and the gate of
  the configuration copy, which release 1.0.1 already had, are open in
  both copies here and rest on the bench.
* Every input is free, the resets and ``scan_en`` included. A unit on one
  clock takes one step per clock edge. The register file has two clocks,
  each free at every step.
* Every reset is held low until the first edge of its clock, so the
  registers with a reset start from it. The registers without a reset start
  free in each copy. In the register file, the registers that have no reset
  in either release (the configuration block, the fab reset level, the two
  flags of the block's clear and the held read data) start from one free value shared by both
  copies.
* The input buffer macros and the lane's combining memory are cut. Their
  read data are free and the same in both copies, and their inputs are
  compared.
* The CORDIC's micro-rotations and the detector's squarer trees are cut,
  because the solver did not finish the induction step through them. Their
  outputs are free in each copy and assumed equal whenever the stage that
  reads them is valid with equal inputs. Neither changed since the release.
  The lane's multipliers and accumulator are not cut. Every register of the
  lane is compared, and the induction step goes through them.
* The detector and the pilot correlator read a lane's six-bit PRB mask at
  the broadcast's PRB, and the read is undefined above 5. Both proofs
  assume ``bc_prb`` below 6, the sequencer's range.
* The detector and the pilot correlator each take a second copy of the
  broadcast valid bit, ``bc_valid_copy``, which loads the PRB and carrier
  fields. Both proofs assume it equal to ``bc_valid`` in every cycle. In
  ``rcs_top`` both inputs of a unit come from the sequencer's four valid
  copies, which share their reset, clock, load enable and source. The
  sequencer's proof compares each copy with the valid bit of release
  1.0.1.
* The Gold generator's samples load from ``start_copy``, its copies of
  the subframe start. Its proof assumes every copy equal to ``start`` in
  every cycle. In ``rcs_top`` the ingress drives them with
  ``sf_begin_copy`` and ``start`` with ``sf_begin``, and the ingress proof
  asserts that each copy equals ``sf_begin`` in every cycle.

Besides the outputs, each miter asserts the internal correspondences that
the induction needs, such as equal valid pipelines, equal sums, and equal
data registers while their stage is valid. Each register copy of a valid
bit or select is asserted equal to its original in every cycle. Where a
copy replaced a register of the release, it is compared with that
register. The Gold generator's align copies are compared with the
release's ``align_x1`` during a run, and each copy of a bit of the
correlator's first symbol with that bit of the release's copies. The
lane's ``in_pilot``, ``in_high`` and ``high3`` have eight copies each, where
release 1.0.1 had five, and the two releases pick different copies for the
same bit. Each copy is therefore asserted equal to copy 0 in its own
copy of the lane, and the current lane's copy 0 to the release's.

With either assumption left out, the proofs of the detector, the pilot
correlator and the Gold generator each fail at step 2 of the base case.

.. list-table::
   :header-rows: 1

   * - Unit
     - Output
     - Compared
   * - ``rcs_gold``
     - ``done``, ``seq``
     - in every step
   * - ``rcs_egress``
     - ``drain_done``, ``drain_rd_en``, ``m_axis_tvalid``, ``m_axis_tid``,
       ``m_axis_tlast``
     - in every step
   * - ``rcs_egress``
     - ``drain_rd_addr``
     - with a bit of ``drain_rd_en``
   * - ``rcs_egress``
     - ``m_axis_tdata``
     - with ``m_axis_tvalid``
   * - ``rcs_cordic``
     - ``out_valid``, ``out_tag``
     - in every step
   * - ``rcs_cordic``
     - ``out_angle``, ``out_cos``, ``out_sin``
     - with ``out_valid``
   * - ``rcs_detector``
     - ``decision_valid``, ``drain_req``, ``det_done``
     - in every step
   * - ``rcs_detector``
     - ``decision_pass``
     - each bit with its bit of ``decision_valid``
   * - ``rcs_detector``
     - ``drain_first_sym``
     - with a bit of ``drain_req``
   * - ``rcs_pilot_corr``
     - ``cordic_valid``, ``cordic_rotate``, ``rotation_one``,
       ``rot_write``, ``corr_done``
     - in every step
   * - ``rcs_pilot_corr``
     - ``cordic_tag``
     - with ``cordic_valid``
   * - ``rcs_pilot_corr``
     - ``cordic_x``, ``cordic_y``
     - with ``cordic_valid`` in vectoring (top bit of ``cordic_rotate`` low)
   * - ``rcs_pilot_corr``
     - ``cordic_angle``
     - with ``cordic_valid`` in rotation (top bit of ``cordic_rotate`` high)
   * - ``rcs_ingress``
     - ``s_axis_tready``, ``cfg_take``, ``sf_begin``, ``sf_valid``,
       ``sf_sfn``, ``sf_sfi``, ``ev_lost``, ``ev_dropped`` and every
       ``buf_`` output
     - in every step
   * - ``rcs_ingress``
     - each bit of ``sf_begin_copy``
     - equal to the current ``sf_begin`` in every step, as release 1.0.1
       has no copies
   * - ``rcs_ingress``
     - ``eng_rd_data``
     - in the second cycle after ``eng_rd_en``, when the engine takes it
   * - ``rcs_ingress``
     - each macro's ``wen`` and ``ren``
     - in every step
   * - ``rcs_ingress``
     - each macro's ``addr``, ``din``
     - ``addr`` with ``wen`` or ``ren``, ``din`` with ``wen``
   * - ``rcs_lane``
     - ``product_i``, ``product_q``, ``sum_i``, ``sum_q``,
       ``drain_rd_data``, and every register of the unit
     - in every step
   * - ``rcs_lane``
     - the memory's ``wen`` and ``ren``
     - in every step
   * - ``rcs_lane``
     - the memory's ``addr``, ``din``
     - ``addr`` with ``wen`` or ``ren``, ``din`` with ``wen``
   * - ``rcs_regs``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``cfg``,
       ``cfg_taken``, ``irq``, and every register of the unit
     - in every step

You run one unit with ``scripts/prove_previous_release.sh UNIT`` and a
fault case with ``scripts/prove_previous_release.sh fault NAME``. A fault
case plants one wrong load enable, reset or source in a copy of the current
RTL, or undoes a part of one of the three mends. It runs the proof, which
must not pass, and then a bounded run of 24 steps with yices, which
reports the step of its counterexample. A proof that times out or whose
induction step fails is reported as UNDECIDED and fails the script. The
script ends with PASS or FAIL.

The results below come from one run of the whole script, which took 101 s,
and one run of each fault case, on commit ``491b6e6`` (times of the runs on commit ``027363d``). All of them are quick enough for ``make
ci``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
     - Time
     - Fault case
     - Fault result
   * - ``gold``
     - pass, PDR (``abc pdr``)
     - 19 s
     - ``gold_load``, the generator registers load only in RUN, and
       ``gold_block``, N_acc 4 blocks counted from the hypothesis's first
       subframe
     - both fail, counterexamples at steps 3 and 2
   * - ``egress``
     - pass, induction at depth 3 cycles
     - 2 s
     - ``egress_word``, a word stored one stage early
     - fails, counterexample at step 9
   * - ``cordic``
     - pass, induction at depth 3 cycles
     - 1 s
     - ``cordic_tag``, the stage tags taken from the registers without
       reset
     - fails, counterexample at step 0
   * - ``detector``
     - pass, induction at depth 3 cycles
     - 9 s
     - ``detector_energy``, the pair energy loaded with ``pair_valid``
       instead of the copies of ``tree_valid``, ``detector_window``, the
       window flags loaded with ``valid_at[4]`` instead of ``valid_at[3]``,
       and ``detector_carrier``, the carrier field's valid copies one stage
       late
     - all fail, counterexamples at steps 9, 6 and 3
   * - ``pilot_corr``
     - pass, induction at depth 3 cycles
     - 32 s
     - ``pilot_corr_operand``, the CORDIC vector loaded with
       ``vector_valid`` instead of the copies of ``norm_valid``,
       ``pilot_corr_vector``, the vector stage not loaded for the slot 0
       sum, and ``pilot_corr_sweep_end``, the sweep ended by
       ``which_step_copy`` one vector early
     - all fail, counterexamples at steps 17, 7 and 14
   * - ``ingress``
     - pass, induction at depth 3 cycles
     - under 1 s
     - ``ingress_even``, the subframe start dropped from the even RE's
       load, ``ingress_bank``, a macro's data register loaded in the read
       cycle, ``ingress_copy``, the Gold generator's start copies one
       cycle early, and ``ingress_short``, the short-symbol term dropped
       from ``ready``
     - all fail, counterexamples at steps 4, 3, 4 and 5
   * - ``lane``
     - pass, induction at depth 3 cycles
     - 27 s
     - ``lane_high_copy``, copy 5 of ``in_high`` loaded from ``bc_pilot``,
       and ``lane_part``, every DMRS symbol stripped with part 0
     - both fail, counterexamples at steps 2 and 3
   * - ``regs``
     - pass, induction at depth 2 steps
     - 11 s
     - ``regs_request``, the held access loaded in every cycle
     - fails, counterexample at step 2

No fault case passes. For ``cordic_tag``, ``lane_high_copy``,
``gold_load`` and ``gold_block`` the proof itself fails with a
counterexample. For every other fault case the induction is undecided at
depth 3, and the bounded run fails at the step in the table. The bounded
run stops at the first assertion that fails, which is often one of the
internal correspondences and not yet an output.

What these proofs do not cover:

* the length of the Gold generator's leap. No fault case changes it. A
  leap of 658 steps first differs about 55 cycles after a start, and
  neither PDR, yices nor ``abc bmc3`` reached that far in 600 s. A script
  outside the proofs compared the masks of the RTL with the masks that
  the mended release copy derives in its own way. They are identical and
  equal to 660 plain steps.

Register copy proofs
~~~~~~~~~~~~~~~~~~~~

The register copies of release 1.2 (specification, Register copies) change
only which data registers load while their stage is not valid, and when the
clock gates open. The bench cannot tell a copy from its original, so four
mutants of copies survive sign-off's mutation analysis.
``scripts/prove_copies.sh`` proves instead, for each unit with copies, that
every copy equals its original in every cycle after a reset. You run it
with ``make prove-copies``, which also runs the mutants below, in about
14 s. ``scripts/prove_copies.sh UNIT`` proves one unit.

A small wrapper per unit in ``tests/formal/copies`` instantiates the unit
and asserts each equality in every cycle through hierarchical names.
SymbiYosys proves the assertions by k-induction. The model is as follows.

* The reset is low in the first cycle. After that the reset, ``scan_en``
  and every other input are free, so a reset can come in any later cycle.
* The clock gate cells are held open (``cell_open.sv`` of the clock-gate
  proofs). The gates themselves are covered by Clock-gate proofs.
* Registers without a reset start free. The ingress buffer macros are cut,
  and no copy reads them.
* The Gold generator takes ``start`` and its 19 copies ``start_copy`` as
  inputs. Its proof assumes that every bit of ``start_copy`` equals
  ``start``. In ``rcs_top`` they are the ingress's ``sf_begin`` and
  ``begin_copy``, which the ingress proof shows equal.
* The detector and the pilot correlator also take a copy of ``bc_valid``
  from the sequencer, which the sequencer proof shows equal to
  ``bc_valid``. None of their copies depends on it, so no assumption is
  needed there.
* The sequencer's ``start_load`` copies, 34 per lane, are not in this
  proof. ``seq_load.sby`` and ``top_start.sby`` (see Surviving mutant of
  the Gold phase register) prove each of them equal to ``eng_start``.

The table ``tests/formal/copies/copies.txt`` gives each copy and the
expression of its original, such as ``valid_at[3]`` for the detector's
``g_sum[l].valid_copy``. A set of copies that has no original register,
such as the Gold generator's align copies, names its first copy as the
original of the others. Before each proof the script elaborates the unit
and lists every flip-flop whose name contains ``_copy``. It fails if one of
them is missing from the table, if the table lists one that the unit does
not have, or if a flip-flop drives a ``_copy`` signal under another name.
With the Gold generator's ``lane_copy`` line taken out of the table the
check failed and named ``lane_copy[0]`` to ``lane_copy[3]``, and with a
``tree_valid_copy[7]`` added it failed for that entry.

A proof that times out or whose induction does not close is reported as
UNDECIDED and fails the script, and a missing tool fails it too. The
script ends with PASS or FAIL. Every induction closes at depth 1. The
script runs them at depth 8, so that the base case is a run of eight
cycles from the reset, long enough for the counterexamples of the mutants.
The results below are from one run of ``make prove-copies`` on commit ``491b6e6`` (times of the runs on commit ``027363d``), which
caught all 10 mutants.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Result
     - Depth
     - Time
   * - ``rcs_detector``
     - 40, each with an original
     - PASS
     - 8, closes at 1
     - 0.6 s
   * - ``rcs_pilot_corr``
     - 67, of which 4 stand as the original of their set
     - PASS
     - 8, closes at 1
     - 0.9 s
   * - ``rcs_ingress``
     - 22, each with an original
     - PASS
     - 8, closes at 1
     - 0.4 s
   * - ``rcs_gold``
     - 12, of which 1 stands as the original of its set
     - PASS
     - 8, closes at 1
     - 0.5 s
   * - ``rcs_egress``
     - 3, each with an original
     - PASS
     - 8, closes at 1
     - 0.4 s
   * - ``rcs_sequencer``
     - 13, of which 3 stand as the original of their set
     - PASS
     - 8, closes at 1
     - 0.7 s

``scripts/prove_copies.sh mutant NAME`` plants a mutant by sed in a copy
of the RTL and proves its unit, which must fail.
``scripts/prove_copies.sh mutants`` runs them all and passes only if each
one ends in a counterexample. A copy that is never reset gets a reset input
tied high. Taking the reset out altogether would make the frontend read the
array as a memory, and its registers would lose the names that the table
check reads. The four survivors of sign-off's mutation analysis fail as
follows.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run
     - Result
   * - ``u_detector.g_sum[2].valid_copy`` never reset
     - ``scripts/prove_copies.sh mutant detector_sum_reset``
     - FAIL, counterexample at step 0, the reset cycle
   * - ``u_pilot_corr.symbol_valid_copy`` never reset
     - ``scripts/prove_copies.sh mutant pilot_corr_symbol_reset``
     - FAIL, counterexample at step 0
   * - ``u_pilot_corr.symbol_valid_copy[0]`` stuck at 1
     - ``scripts/prove_copies.sh mutant pilot_corr_symbol_stuck``
     - FAIL, counterexample at step 0
   * - ``u_ingress.begin_copy[2]`` inverted
     - ``scripts/prove_copies.sh mutant ingress_begin_invert``
     - FAIL, counterexample at step 2

Each unit also has a mutant of its own, and each fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - ``detector_symbol_stage``
     - ``symbol_valid_copy[d]`` loads ``valid_at[d]``, one stage late
     - FAIL at step 3
   * - ``pilot_corr_norm_stage``
     - ``norm_valid_copy`` loads ``phase == SWEEP``, one stage early
     - FAIL at step 7
   * - ``ingress_fresh_take``
     - ``fresh_begin_copy`` loads a start beat without its ``start_ok``
       term
     - FAIL at step 6
   * - ``gold_align_bit``
     - align copy 5 loads its bit 0 inverted
     - FAIL at step 2
   * - ``egress_stage``
     - ``stage_valid_copy`` loads ``stage_valid[1]``, one stage late
     - FAIL at step 5
   * - ``sequencer_select_reset``
     - ``select_copy[1]`` resets to 1
     - FAIL at step 0

A first sequencer mutant loaded ``valid_copy`` from the pilot bit of the
read, and a bounded run of 40 cycles found no counterexample for it. The
sequencer's mutant therefore changes a reset value instead of a load.
