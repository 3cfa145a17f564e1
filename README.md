# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 038](runs/img/route_small.png)

Release 1.3 mends three faults of release 1.2 at their cause. Each DMRS
symbol is now stripped with its own part of the sequence (TS 36.211,
section 6.10.3A.2): the Gold generator makes four 36-bit parts per lane and
subframe, where release 1.2 stripped symbols 6, 12 and 13 with the part of
symbol 5. N_acc 4 blocks are aligned to absolute subframe numbers (section
6.10.3A.1), where they were counted from the candidate's first subframe.
`s_axis_tready` falls in the cycle after the beat that closes a subframe
or loses it at a short symbol, so a start beat that follows at once is
accepted only after the engine has taken that subframe. Each fault has
bench checks that fail on release 1.2's RTL and pass now (commit
`fb021dc`). The mend adds 648 sequence registers, so the block was laid
out again in the outline frozen at RTL freeze (runs 037 and 038).

**Release 1.3 is signed off (run 038).** A clone of `9dac5c9` ran the
flow to the GDS (`make flow-gds flow-power-sources FLOW_THREADS=8`; the
stages up to spare insertion were taken from run 037's build, keyed by the
content of their unchanged inputs), its hand-off views and layout pictures
were committed (`a9ffc5e`), and in the same clone at `a9ffc5e` `make
signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8` gave **SIGNOFF PASS** (31
checks) and `signoff run signoff/rcs_top.toml -D stage=eco --release`
gave **SIGNOFF PASS** (32 checks, the record included). Run 037 had
failed on the port skew of `core_clk` (0.702 ns against 0.5): scan
stitching began a chain behind the input buffer's bank gate, whose clock
is late by design. The stitching now keeps every chain's first and last
flop off the memory read clock gates (`9dac5c9`), and the skew is 0.342
ns. One own check fails on the same database: the routed design fills
57.9% of the frozen core, above the project's band of 50 to 56% (Open,
and `signoff/pending`). Every other figure below meets its target there.

| Item | Target | Release 1.3 (run 038) | Release 1.2 (run 034) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; `--release` SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks (`--release`) |
| Setup, sign-off | 8.138 ns at slow and fast, every mode; own target +0.10 ns | +0.375 ns in func at slow; shift and capture +5.397 ns | +0.137 ns; shift and capture +5.605 ns |
| Hold, sign-off | 0 ns at fast, every mode | +0.097 ns | +0.060 ns |
| Port skew, sign-off | at most 0.5 ns | 0.342 ns on `core_clk` at slow, func (run 037: 0.702 ns) | within |
| Decision latency | at most 1,475 cycles | 1,122 cycles | 1,122 cycles |
| Throughput | 1 RE per cycle in the data pass | 1.000; back to back with every lane correcting one subframe every 1,265 cycles from symbol 0 and 977 from symbol 4, 1,214 and 926 with none (run 039) | 1.000; the same |
| Bench | twelve runs pass | 12 of 12 (16 of 16 items); gatesim 24 of 24 | the same |
| Mutants | 26 of 30, 14 of 20 (control) | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 99.51% lines, 96.79% branches | 99.51%, 96.73% |
| Power at the modem's rate (`+test=modem +pace=modem`) | at most 6.81 mW and 6.81 uJ per subframe period | 4.059 mW, 4,059 nJ: clock tree 3.278 mW, registers 0.641, logic 0.117, memories 0.024 (typical corner, an estimate); goals 5 of 5 | 3.875 mW, 3,875 nJ |
| Power in the bench workload | not above 61.75 mW | 53.70 mW (an estimate) | 51.44 mW |
| Size | about 32,000 cells and six macros | 67,522 cells synthesized, 79,952 placed with 708 spares, five macros | 64,408 and 76,460 |
| Die area | at most 3,600,000 um2 | 3,581,451 um2 (outline frozen) | the same |
| Utilization, routed | 53% (own band 50 to 56%) | **57.9%**: 1,271,827 um2 of cells and 750,512 um2 of memories; fails the band | 55.74% |
| Fanout | no `core_clk` register above 16 pins | none on the routed database (largest 15, `u_gold/align_copy[11]`, 14 functional); placed check passes | none (largest 15) |
| Stage balance | 60 to 95% of the period | lanes 81.1 to 91.5%, CORDIC 61.5 to 87.3% | lanes 84.0 to 92.8%, CORDIC 65.5 to 86.5% |
| IR drop | 1% per rail | 0.085% (1.02 mV) | 0.074% |
| Routing, LVS, DRC | clean | 0 router violations; LVS 10 of 10; DRC 0 | the same |
| Rebuilt views | committed views equal the built ones | 4 of 4 | 4 of 4 |
| Flow against sign-off | 0.05 ns on the 100 worst `core_clk` endpoints | 0.000 ns | 0.000 ns |
| Hold cells | none on a path with less than +0.10 ns of setup | none (`check_hold_cells`, 1,281 hold cells) | none |
| Scan shift | every chain shifts through | 8 of 8 chains (1,223 or 1,224 flops on each `core_clk` chain, 681 on `fab_clk`) | 8 of 8 |
| Four-state check | no control output unknown after reset | none in 416 samples | none |
| Spare cells | about 1% of the placed cells | 708 in six groups | 690 |
| Views | boundary timing through the models equals flat timing | every mode and corner within 5 ps (`check_views`) | within 1.0 ps |

On the same database `make signoff` ran the modem configuration (goals 5
of 5), the views and their check, the own checks (all pass but
`utilization`), the comparison with the flow's timing, the fab reset phase
and random-start runs on the RTL, the proofs, and the fab reset phase run
on the routed netlist (574 flip-flops, 95 steps, pass). The decision
latency and throughput are the bench's figures on the RTL (run 039 for the
back-to-back periods with fewer lanes correcting).

## What is closed and what is open

Closed in release 1.3:

- DMRS sequence per symbol. The Gold generator keeps four parts per lane
  and subframe, `c(660*i + 6*nb_prb0 + t)`, and each DMRS symbol is
  stripped with its own part in the pilot and data passes (specification,
  Gold generator and Sequence stripping). A level-2 candidate with
  standard DMRS (the `ports` run) drops on release 1.2's RTL and passes.
- N_acc 4 blocks on absolute subframe numbers. `j4 = (2*sfn + sfi) mod 4`;
  candidates from subframe 7005 (short first block) and 7006 (crossing a
  block) pass in the `nacc` run and drop on release 1.2's RTL.
- `s_axis_tready` after a close. A start beat right after the closing
  beat, or after a short-symbol loss, waits on the bus until the engine
  has taken that subframe, and a commit written after it stays busy (the
  `backpressure` and `framing` runs; release 1.2 took the commit).
- Every case was generated again from its seeds by the repaired model;
  all twelve runs fail on release 1.2's RTL and pass on release 1.3's.
- Proofs on the mended RTL: the proofs against release 1.0.1 compare with
  the release RTL carrying the same three mends (a committed patch), the
  Gold unit by PDR, with a fault case that undoes each mend. The Gold
  phase, clock-gate and copy proofs cover all four parts.
- Port skew at the scan ports. Scan stitching
  (`flow/scripts/scan_stitch.tcl`) finds the clock gates whose registers
  take memory read data with the repair stage's own search, starts each
  chain at the nearest flop outside them and ends it on one outside them,
  and stops if it cannot. Run 037 had begun chain 0 behind the input
  buffer's bank gate (0.702 ns of port skew); run 038 gives 0.342 ns.
- Documents: the interface and specification points listed for readers
  (error timing, register ranges, reset edges and pulses), the scan
  budgets in shift and capture, and the back-to-back figures measured on
  this design.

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

- Utilization: 57.9% of the frozen core in run 038 (own band 50 to 56%;
  the floorplan check at placement, 53 +/- 3 points, passes at 55.3%). The
  mended sequence adds 648 registers, held twice by design (the next
  subframe's sequence in the generator, the running lanes' in the
  sequencer), about 73,000 um2 placed. The outline stays as frozen at RTL
  freeze. Meeting the band needs a larger outline or about 65,700 um2 less
  cell area, more than the tie and hold cells together (runs 035 and 038).
  It stands in `signoff/pending` as a row of the project's own, which
  sign-off leaves to the project.
- No fault case checks the length of the Gold generator's 660-step leap:
  its first difference comes about 55 cycles after a start, beyond the
  proofs' reach. The RTL's masks and the release copy's independently
  built masks were compared by a script outside the proofs, and the bench
  checks standard DMRS in every case.

- Mutants. Three control mutants in the register copies survive the locked
  bench (run 038); `scripts/prove_copies.sh` (`make prove-copies`, in
  `make ci`) fails on each of them.
- Size. The block routes at 79,952 placed cells (run 038), over twice the
  required 32,000, with five memories instead of six; every unit is larger
  than the plan's budget (run 001). The spare cells, their tie cells and the
  lanes' and CORDIC's reset ties add to it.
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Power at the modem's rate still goes mostly to the clock tree (3.278 of
  4.059 mW in run 038): delay buffers on the root of `core_clk` balance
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
  1.3's.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
SymbiYosys with yices and Yosys's ABC, Verilator, Icarus Verilog, KLayout
(with `strmcmp`), Python 3 with NumPy, `patch`, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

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
rehearsal of commit `56fa999` on a clean clone with an empty home passed
in 20 minutes (flow threads pinned at 8); one of commit `2923abf` had
failed on the sequencer proof against release 1.0.1, which ran past its
former time-out of 300 s there.

No script or patch of an earlier ECO is kept: the flow's ECO stage
(`flow/scripts/eco.tcl`) is part of every layout run. To rebuild the block
and its views from a clean checkout, with the locked limits beside it:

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
| `make prove-gold-phase` | the proofs that the surviving mutant changes no output (about 90 s) |
| `make prove-clock-gates` | the proofs that no clock gate drops an edge that its unit's registers use (about 3 minutes) |
| `make prove-copies` | the proofs that every register copy equals its original, and the mutants that they catch (about 15 s) |
| `make prove-previous-sequencer` | the proof that the sequencer's outputs equal those of the release 1.0.1 sequencer with the same mends (about a minute) |
| `make flow-check-diode-hold` | the test of the ECO stage's fanout hold on a small netlist, and its fault case (a few seconds) |
| `make prove-previous-release` | the proofs that each unit changed since release 1.0.1 gives the outputs of its release RTL with the same mends (about 2 minutes) |
| `make random-start` | the bench runs and the `neighbours` case from random register values, compared with the runs from zeros |
| `make flow-signoff-modem` | sign-off's power check and goals at the modem's rate on the routed database |
| `make flow-compare-slack` | the flow's routed timing against sign-off's on the 100 worst `core_clk` endpoints |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, random-start runs, mutants, the proofs of the survivor, of the clock gates, against release 1.0.1 and of the copies, the fanout hold test, placement and early sign-off, as CI runs them |
| `make signoff` | everything to GDS, the views, both sign-off runs and the own checks (at 8 threads: about 50 minutes to the GDS in run 037, 8 minutes for the views, 15 minutes of sign-off, then the modem run, own checks and proofs in about 25 minutes, and the fab reset phase run on the routed netlist last, 23 minutes in run 038); `SIGNOFF_FLAGS=--record` records the figures |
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
