# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 034](runs/img/route_small.png)

Release 1.2 makes the hand-off complete again. Release 1.1 passed
sign-off, but 21 of its `core_clk` registers drove more than 16 input pins
(the valid bits that it made into load enables), and the requirements
hand a block off only when sign-off passes and the stage-balance and
fanout reports meet their targets on the same routed database. Release
1.2 gives each such bit register copies, each placed with its group of
sinks and stitched into the chains, judges fanout at placement with the
pins that stitching and routing add, and keeps the ECO stage from
splitting nets for their antenna diodes. It changes nothing else in the
layout plan or the clock plan.

The figures below come from run 034. A fresh clone of commit `b9f36b6`
with an empty build folder and the locked limits beside it ran `make
signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8` from synthesis to the GDS
and the hand-off views. Those views were committed (`1b190e0`), the
sign-off run that had started with the old views was stopped, and `make
signoff SIGNOFF_FLAGS=--record` ran to its end in the same clone at
`1b190e0`. It reused every flow stage, since the two commits differ only
in the views and in files that no stage reads (a test, records and
documents). `signoff run --release` then ran on the same database at
`07c95a4`, which adds the record. Later commits add the lane's proof
against release 1.0.1, the table of each register copy's pin counts, the
layout picture and documents; none changes the RTL, the constraints or
the flow scripts.
`make signoff --record` gave **SIGNOFF PASS** with 31 checks passed
(frozen, levels and record not applicable), and `signoff run --release`
gave **SIGNOFF PASS** with 32 checks passed (frozen and levels not
applicable): the lock, the rebuilt views (4 of 4) and the recorded
figures (18 of 18) compared. The modem configuration met its power
goals, and every own check, proof and RTL run of `make signoff` passed
on the same database (exit status 0), the fanout and stage-balance
reports included. Release 1.2 is a complete hand-off.

| Item | Target | Release 1.2 (run 034) | Release 1.1 (run 028) |
|---|---|---|---|
| Power at the modem's rate (`+test=modem +pace=modem`, second subframe period) | at most 6.81 mW and 6.81 uJ per subframe period (modem configuration's goals) | 3.875 mW, 3,875 nJ: clock tree 3.117 mW, registers 0.619, logic 0.116, memories 0.024 (typical corner, an estimate) | 3.65 mW, 3,646 nJ: clock tree 2.90 mW, registers 0.61, logic 0.11, memories 0.02 |
| Power in the bench workload | not above 61.75 mW | 51.44 mW (an estimate) | 49.32 mW |
| Setup, sign-off | 8.138 ns at slow and fast, every mode; own target +0.10 ns in every path group | +0.137 ns in func at slow (`u_lane1/drain_rd_data[48]` to `u_lane1/sum_q[8]`); recovery +2.279 ns; shift and capture +5.605 ns | +0.177 ns; recovery +1.913 ns; shift and capture +5.53 ns |
| Hold, sign-off | 0 ns at fast, every mode | +0.060 ns (`u_pilot_corr/vector_gate[33]` to the SCD pin of `u_sequencer/g_lane[2].prepare_bits[42]`) | +0.067 ns |
| Flow against sign-off | 0.05 ns on the 100 worst `core_clk` endpoints of the routed database | 0.000 ns | 0.000 ns |
| Hold cells | none on a path with less than +0.10 ns of setup at sign-off | none of 1,157 (`check_hold_cells`) | none of 1,172 |
| Decision latency | at most 1,475 cycles | 1,122 cycles | 1,122 cycles |
| Throughput | 1 RE per cycle in the data pass | 1.000 | 1.000 |
| Bench | twelve runs pass | 12 of 12 (16 of 16 items); gatesim 24 of 24 from three random starts and from ones | the same |
| Fab reset phase run | the core's copy is the whole old or the whole new block | RTL 95 of 95 steps; routed netlist 95 of 95 steps, all 574 bits of the copy found (zero delay, 70 minutes) | RTL 95 of 95 steps; routed netlist 95 of 95, 574 bits |
| Clock-gate proofs | every gated unit equals itself with its gates held open | 10 proofs pass (nine units and the sequencer's hold); the nine cell faults and 13 enable faults each fail with a counterexample (run by hand on the same RTL) | 8 proofs pass, every fault case fails |
| Proofs against release 1.0.1 | each changed unit gives the outputs of its release 1.0.1 RTL | eight units pass by induction at depth 2 or 3 (the lane, added after run 034, in its own run), the sequencer by k-induction at depth 8; each of the 14 planted faults and the sequencer's two fails (counterexamples at steps 0 to 17; 12 of the unit proofs undecided on their fault, the bounded run failing) | (new) |
| Register copy proofs | every copy equals its original | six units, 156 copies in the proof table, each proved equal to its original by induction at depth 8; the 10 copy mutants each caught | (new) |
| Mutants | 26 of 30, 14 of 20 (control) | 28 of 30, 17 of 20 (the three control survivors are caught by the copy proofs) | 28 of 30, 20 of 20 |
| Coverage | 90% lines and branches | 99.51% lines, 96.73% branches | 99.46%, 96.61% |
| RTL match | final netlist equals the RTL | 78 of 78 outputs and 8,645 of 8,666 registers' next states proved, the rest on random runs | 8,470 of 8,491 |
| Size | about 32,000 cells and six macros | 64,408 cells synthesized, 76,460 placed with 690 spares and 756 tie cells, five macros | 63,560 and 75,554 |
| Die area | at most 3,600,000 um2 | 3,581,451 um2 | the same |
| Utilization, routed | 53% (own bound 50 to 56%) | 55.74%: 1,197,041 um2 of cells and 750,512 um2 of memories | 55.15% |
| Fanout | no `core_clk` register above 16 pins | none; the largest drive 15 (`u_detector/square_low[3]`: 13 functional, SCD and a diode; two registers with 14 functional and SCD); every copy within 14 functional pins | 21 registers above 16, the worst 210 |
| Stage balance | 60 to 95% of the period | lanes 84.0 to 92.8%, CORDIC 65.5 to 86.5% | lanes 81.6 to 89.7%, CORDIC 64.6 to 87.6% |
| Scan shift | every chain shifts through | 8 of 8 chains (1,121 or 1,122 flops on each `core_clk` chain, 681 on `fab_clk`); the 66 spare flip-flops off the chains by name | 8 of 8 chains |
| Four-state check | no control output unknown after reset | none in 416 samples | none |
| Spare cells | about 1% of the placed cells | 690 (0.90%) in six groups | 690 (0.91%) |
| IR drop | 1% per rail | 0.074% (0.89 mV) on VDD, 0.071% on VSS | 0.062% |
| Routing, LVS, DRC | clean | 0 violations and 0 opens of 74,804 nets; LVS 10 of 10; 0 DRC markers from 590 main rules | the same |
| Views | boundary timing through the models equals flat timing | 173 to 176 ports in each mode and corner, at most 1.0 ps apart (tolerance 5 ps) | within 0.9 ps |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 32 checks (lock 3 of 3, rebuilt 4 of 4, record 18 of 18) | SIGNOFF PASS, 32 checks |

## What is closed and what is open

Closed in release 1.2:

- Register fanout (review item F1). Each valid or select bit that drove
  more than 16 pins has register copies, each with a reset, at most 14
  functional pins, placed with its sinks and stitched into the chains
  (specification, Register copies, which names each copy and the report
  that gave its reason). `scripts/fanout.tcl` in `make place` (so in `make
  ci`) counts on the placed database the SCD pin that stitching adds and
  one antenna diode pin for every register. The ECO stage no longer splits
  a net that is above Liberty's fanout limit only through its antenna
  diodes, which sign-off's electrical check sets aside: in run 031 that
  repair took `u_cordic/out_cos[5]` to 18 pins after rerouting. On run
  034's database no register drives more than 16 input pins, placed,
  routed and after the ECO stage (largest 15). Three attempts: run 030
  (11 registers at 17 placed), run 031 (18 after the ECO stage), run 034
  (none above 16).
- Register copy proofs. `make prove-copies` (in `make ci`) proves every
  copy equal to its original in every cycle, and fails on each control
  mutant of the copies that the locked bench misses.
- Proofs against release 1.0.1 (F3). `make prove-previous-release` and
  `make prove-previous-sequencer` (in `make ci`) prove each unit whose
  load enables or copies changed against its release 1.0.1 RTL, with every
  input free and registers without reset free at the start; data outputs
  are compared where their consumer takes them (verification plan, Proofs
  against release 1.0.1). The sequencer is proved by induction from a
  stated correspondence. The lane, whose select copies went from five to
  eight, joined these proofs after run 034 and proves in about a minute.
  Each proof fails on its planted faults.
- Clock-gate proofs (F2): the lane and CORDIC gates are in the proofs,
  and the register file's proof compares the core copy of the
  configuration.
- The input buffer's bank gates get a clock 0.1 ns after the memory's at
  the clock tree stage (F4); in run 034 the tree stage added two and six
  buffers after them and the ECO stage none.
- The integration notes' spare cell text agrees with the database (F5).

Closed in release 1.1:

- Power at the modem's rate. Seven units gained clock gates (the register
  file and its crossings, the ingress, the egress, the pilot correlator, the
  detector, the sequencer and the Gold generator), each an `rcs_clock_gate`
  opened by `scan_en` in shift and capture. While the block idles, only the
  clock trunk up to the gates, the registers that watch for the next AXI
  beat or AHB access, the `fab_clk` handshakes and the synchronizers stay
  clocked. The modem configuration (`signoff/rcs_top_modem.toml`) holds the
  power and energy goals, and `make signoff` runs it on the database it
  builds. At the modem's rate the block draws 3.65 mW and 3,646 nJ per subframe period, against a goal of 6.81 mW (release 1.0.1: 34.05 mW; run 028). By unit, the gated units draw 0.002 to 0.24 mW each; the clock trunk with its 116 delay buffers is most of the rest.
- Clock-gate proofs. `make prove-clock-gates` (in `make ci` and `make
  signoff`) proves for every gated unit, by k-induction with clocks, resets,
  `scan_en` and every input free, that each register equals its copy in
  the unit with the gates held open. A cell that ignores its enable and a
  dropped enable term in each unit fail the proofs (verification plan,
  Clock-gate proofs).
- Reset recovery: the reset trees are sized to 0.4 ns of slew, and the
  recovery check keeps +1.913 ns, and every path group keeps at least +0.177 ns of setup (release 1.0: +0.005 ns).
- The flow times the routed design as sign-off does: one SPEF a corner with
  sign-off's capacitance factors, and the port budgets set again once the
  parasitics are in. `make flow-compare-slack` (in `make signoff`) gives
  0.000 ns between the flow and sign-off on the 100 worst `core_clk`
  endpoints of the routed database (run 028; 0.44 ns in release 1.0, 0.116
  ns in run 027).
- Hold delay cells stay off the accumulate loop: hold repair keeps 0.3 ns of
  setup slack, 0.7 ns more at the memory clock pins, and
  `scripts/check_hold_cells.tcl` (in `make checks`) finds every hold cell on
  a path with at least 0.1 ns of setup at sign-off (specification, Timing
  repair).
- Spare cells: 690 spares (0.91% of the placed cells) in six groups beside
  the lanes, the CORDIC, the sequencer and the register file, each with
  gates, muxes, eleven scan flip-flops and a clock gate, every input tied,
  named `spare_*` (integration notes, Spare cells). Their clock gates are
  no sinks of the tree, so they cost no clock power, and their flip-flops
  are off the chains by a stated exemption that both scan checks hold to.
- Review findings P1 to P5 of the release plan, each with its run or test.
- The random-start runs (`make random-start`, in `make ci` and `make
  signoff`): every bench run and the `neighbours` case from random
  register values give the same outputs as from zeros.

Open:

- Mutants. Three control mutants in the register copies survive the locked
  bench (run 034); `scripts/prove_copies.sh` (`make prove-copies`, in
  `make ci`) fails on each of them.
- Size. The block routes at 76,460 placed cells (run 034), about twice the
  required 32,000, with five memories instead of six; every unit is larger
  than the plan's budget (run 001). The spare cells, their tie cells and the
  lanes' and CORDIC's reset ties add to it.
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Power at the modem's rate still goes mostly to the clock tree (3.117 of
  3.875 mW in run 034): delay buffers on the root of `core_clk` balance
  the ungated registers against the gated branches (116 of them in run
  028).
- Resets, cases that no run reaches. A core-backed register access whose
  wait a fabric reset cuts, and a core reset during such a wait, are
  described in the interface description but no bench run makes them; the
  clock-gate proofs cover those units' gates with every reset free, not the
  function. The fab reset phase runs are at zero delay. At power-on both
  resets must be applied.
- Register fields outside their documented ranges (`nb_prb0` above 104,
  `n_id` above 503) are stored as written and not checked.
- Mutants. `u_gold.phase[0]` held at 1 survives and is proved to change no
  output from a core reset with `scan_en` at 0 (not with `scan_en` high
  outside the test modes). `u_gold.ready` without reset survives, with a
  written argument only. The detector mutant that the twelve runs miss is
  caught by the `neighbours` case, which runs in the mutation analysis and
  the random-start runs, not in the bench check itself (sign-off allows 12
  bench runs).
- Proofs against release 1.0.1 hold the clock gate cells open; the
  latches rest on the clock-gate proofs. The CORDIC's and the
  configuration copy's gates, which release 1.0.1 already had, are in the
  clock-gate proofs only. The lane gate's proof does not show that the
  sequencer raises the lane enable whenever the lane has work.
- ECO stage. Its clock buffers after a gate and its buffers at slow clock
  pins were made for run 028's database; they act only where they are
  needed (run 034: no gate buffer, three clock pin buffers), and the
  fallbacks for a pin without router access (`DRT-1231`) are untested
  beyond run 024. Its fanout hold relies on the slew and capacitance
  report read before `repair_design`; a held net is not repaired for
  fanout in that stage.
- Planted faults of the proofs against release 1.0.1: 12 of the 14 are
  caught by the bounded run of 24 steps while the proof itself stays
  undecided (the deepest counterexamples at steps 14 and 17, in the pilot
  correlator); only `cordic_tag` and `lane_high_copy` fail the proof
  outright (verification plan).
- The copy proofs take the registers whose names contain `_copy`. The
  lanes' eight select copies of `in_pilot`, `in_high` and `high3` are not
  among them; the lane's proof against release 1.0.1 asserts each equal
  to its copy 0.
- The kit's extra DRC rules are left out of sign-off, as in every
  release; they were last run apart on run 025's GDS, not on release
  1.2's.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
SymbiYosys with yices, Verilator, Icarus Verilog, KLayout (with
`strmcmp`), Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
fab reset phase run, the random-start runs, the mutation analysis and
coverage, the proofs of the surviving mutant, the clock-gate proofs, the
proofs against release 1.0.1, the register copy proofs, the test of the
ECO stage's fanout hold, synthesis and the flow stages through global
placement with the flow check, the floorplan checks (including their
fault cases) and the placed fanout check, and `signoff run --early` on the
placed database. It runs four of these at a time, the flow first. A
rehearsal of commit `a2eae41` on a clean clone with an empty home passed
in 18 minutes (1,097 s, flow threads pinned at 8); run one after another,
as in the rehearsal of `289cd6c`, they took 38 minutes.

To rebuild the block and its views from a clean checkout, with the locked
limits beside it:

    make signoff
    make handoff

`make signoff` runs every stage to GDS, the ECO stage where sign-off's
parasitics leave a setup or hold miss or a slow clock pin, the hand-off
views, the full sign-off run, the modem configuration's run with its power
goals, the own checks of the layout, the comparison of the flow's timing
with sign-off's, and the RTL runs and proofs that sign-off does not make.
It fails if any of them fails. It runs at a pinned thread count
(`FLOW_THREADS=8`), at which the flow repeats exactly.

| Target | What it does |
|---|---|
| `make bench` | lock, design description, the twelve testbench runs and the fab reset phase run |
| `make reset-phase` | the fab reset phase run alone |
| `make prove-gold-phase` | the proofs that the surviving mutant changes no output (about 30 s) |
| `make prove-clock-gates` | the proofs that no clock gate drops an edge that its unit's registers use (about 2 minutes) |
| `make prove-copies` | the proofs that every register copy equals its original, and the mutants that they catch (about 15 s) |
| `make prove-previous-sequencer` | the proof that the sequencer's outputs equal those of the release 1.0.1 sequencer (about 30 s) |
| `make flow-check-diode-hold` | the test of the ECO stage's fanout hold on a small netlist, and its fault case (a few seconds) |
| `make prove-previous-release` | the proofs that each unit changed since release 1.0.1 gives the outputs of its release RTL (under a minute) |
| `make random-start` | the bench runs and the `neighbours` case from random register values, compared with the runs from zeros |
| `make flow-signoff-modem` | sign-off's power check and goals at the modem's rate on the routed database |
| `make flow-compare-slack` | the flow's routed timing against sign-off's on the 100 worst `core_clk` endpoints |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, random-start runs, mutants, the proofs of the survivor, of the clock gates, against release 1.0.1 and of the copies, the fanout hold test, placement and early sign-off, as CI runs them |
| `make signoff` | everything to GDS, the views, both sign-off runs and the own checks (about 4 hours at 8 threads in run 034: 1 h 45 min to the views, 37 min of sign-off, and the own checks and proofs, of which the fab reset phase run on the routed netlist took 70 minutes); `SIGNOFF_FLAGS=--record` records the figures |
| `make handoff` | the hand-off views, reports and sign-off summary in `build/handoff/` |
| `make check-views` | the views' boundary timing and abstract held to the routed netlist and database |
| `make check-views-fault` | the same check, required to fail on a planted bad view |
| `make handoff-copy-views` | copies the LEF, the functional Liberty models and the pin and strap tables into `views/` and `doc/` |
| `make images` | the layout picture and the congestion map in `runs/img/` |
| `make checks DB=...` | the own checks on a database |
| `make reset-phase-netlist DB=...` | the fab reset phase run on the netlist of a database, by default `build/flow/eco.odb`, at zero delay |

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule and floorplan
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the reference model, test cases and testbench runs
- `doc/integration.rst`: integration notes for the chip
- `views/`: the LEF abstract and the Liberty models, written by `make handoff`
- `runs/`: a table of the runs (`runs.csv`) and a record of each run that
  decided something
