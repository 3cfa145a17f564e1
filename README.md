# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 024](runs/img/route_small.png)

Release 1.0.1 of the block is **signed off**. It keeps the layout of
release 1.0 (run 024): the RTL, constraints and stage scripts are those
of commit `f9b0755`, and `make signoff` rebuilds run 024's database. In
run 025 a clean clone of commit `a10b9ac` (release 1.0) with the locked
limits beside it ran `make signoff` without a break in 82 minutes at 6
threads. It gave SIGNOFF PASS with 32 checks passed (frozen and levels
not applicable), the lock, the rebuilt views and the recorded figures
compared, every own check passed, and the same databases and netlists
as run 024 by MD5. On that database `signoff run --release` also gave
SIGNOFF PASS with 32 checks. The kit's extra DRC rules, which sign-off
leaves out on a block of over 10,000 cells, were run apart on the same
GDS and reported no marker. Release 1.0.1 adds the modem-paced testbench
run and the power at the modem's rate, the fab reset phase run on the
routed netlist, and proofs that the one surviving mutant changes no
output. The figures below come from runs 024 and
025 on that one database; the testbench, scripts and configuration of
release 1.0.1 are those of the commit that carries this README.

| Item | Target | Measured | Source |
|---|---|---|---|
| core_clk setup, sign-off | 8.138 ns at slow and fast, every mode | +0.005 ns in func at slow (recovery of the core reset into `u_lane2/product_q[10]`); +0.187 ns on data paths (`u_lane2/drain_rd_data[1]` to `u_lane2/sum_i[12]`), by sign-off's max-RC extraction | runs 024, 025 |
| Hold, sign-off | 0 ns at fast, every mode | +0.100 ns in func, shift and capture (`u_cordic/out_angle[14]` to `u_pilot_corr/angle[62]`); no memory input among the 15 worst | runs 024, 025 |
| Decision latency | at most 1,475 cycles | 1,122 cycles | runs 024, 025, bench `workload` |
| Throughput | 1 RE per cycle in the data pass | 1.000 | runs 024, 025, bench `workload` |
| Bench | twelve runs pass | 12 of 12, 16 of 16 items; the same on the synthesized and final netlists (gatesim 24 of 24) | runs 024, 025 |
| Fab reset phase run | the core's copy is the whole old or the whole new block | 95 of 95 steps pass on the RTL and on the routed netlist (zero delay, all 574 bits of the copy); a planted fault fails each | RTL: bench runs on `79e1baf` (same RTL), runs 024, 025 (`faults`); netlist: run 025 |
| Mutants | 26 of 30, 14 of 20 (control) | 29 of 30, 20 of 20; the survivor (`u_gold.phase[0]` held at 1) proved to change no output from a core reset with `scan_en` at 0 | runs 024, 025 |
| Coverage | 90% lines and branches | 99.45% lines (2,007 of 2,018), 98.56% branches (683 of 693) | runs 024, 025 |
| RTL match | final netlist equals the RTL | 8,543 of 8,564 registers' next states proved, the other 21 (`u_pilot_corr.phi`) resting on 64 random runs of 20,000 cycles; outputs, clocks, resets and macro inputs proved | runs 024, 025 |
| Size | about 32,000 cells and six macros | 61,258 cells synthesized, 70,165 routed, five macros | runs 001, 024 |
| Die area | at most 3,600,000 um2 | 3,581,450 um2 | runs 024, 025 |
| Outline | 2:1 | die 2,676.48 x 1,338.12 um (2.00:1), core 2,656.32 x 1,315.44 um | runs 024, 025 |
| Utilization, routed | 53% (own bound 50 to 56%) | 53.53%: 1,119,898 um2 of cells and 750,512 um2 of memories | runs 024, 025 |
| Fanout | no core_clk register above 16 pins | 16 at most | runs 024, 025 |
| Stage balance | 60 to 95% of the period | lanes 80.9 to 90.0%, CORDIC 67.8 to 84.6% (first stage 83.5%, against 99.7% in run 018) | runs 024, 025 |
| Scan shift | every chain shifts through | 8 of 8 chains (1,094 to 1,095 flops on `core_clk`, 681 on `fab_clk`) | runs 024, 025 |
| Four-state check | no control output unknown after reset | none | runs 024, 025 |
| Power | no bar | 61.8 mW in the bench workload at the typical corner (clock tree 20.6 mW, memories 5.6 mW), an estimate from activity without cell delays | runs 024, 025 |
| Power at the modem's rate | none yet (baseline of the next release) | 34.05 mW, 34.05 uJ per 1 ms subframe period, all three lanes running: clock tree 14.63 mW, registers 19.28 mW, logic 0.12 mW, memories 0.02 mW, an estimate at the typical corner | run 025 |
| IR drop | 1% per rail | 0.077% (0.93 mV) on VDD, 0.076% on VSS, fed at the assumed chip strap crossings | runs 024, 025 |
| Routing | clean, Metal1 to Metal5 | 0 violations, 0 opens, 0 antenna nets | runs 024, 025 |
| LVS | clean | 10 of 10 items | runs 024, 025 |
| DRC | clean | 0 markers from the kit's main rules (590 rules) in sign-off; 0 from the extra rules, run apart on the same GDS (862 rules with the main ones) | runs 024, 025 |
| Views | boundary timing through the models equals flat timing | 173 to 176 ports in each mode and corner, at most 0.9 ps apart (tolerance 5 ps); LEF size, pins and layers equal the database | runs 024, 025 |
| Release bars | `signoff run --release` passes with nothing open | SIGNOFF PASS, 32 checks passed (frozen and levels not applicable) | run 025 |

## What is closed and what is open

Closed:

- The kit's extra DRC rules on the release GDS: no marker in any of their
  six parts (run 025). They stay outside sign-off, which leaves them out
  on a block of over 10,000 cells, at a release too.
- `signoff run --release` on the release database: SIGNOFF PASS with
  nothing open (run 025). The project's own open items below, such as
  the size and review item R1, are not sign-off items.
- The fab reset phase run on the routed netlist (zero delay), with its
  planted fault (run 025).

- Specification, interface description, review table, integration notes
  and verification plan in `doc/`.
- The bit-exact reference model and the twelve generated test cases.
- The RTL of every unit, at three lanes, with the bench passing all twelve
  runs on the RTL and on the synthesized and routed netlists, the fab
  reset phase run, and the mutation and coverage bars met. `make ci`
  runs all of these but the netlist runs, which `make signoff` runs.
- Review item L6: a fabric reset no longer reaches what the core loads.
  The fab reset phase run failed on the old RTL with a reset skew of 0.4
  ns and passes on the fixed one (run 021). A planted fault that clears
  the block during a commit fails it.
- Constraints for the `func`, `shift` and `capture` modes, and the flow
  from synthesis to GDS in the project's own stages: scan stitching by
  placement (seven chains on `core_clk`, one on `fab_clk`), clock trees
  with delay cells on the reset synchronizers' raw resets, repair after
  the tree and at global routing with a setup margin on the balanced
  pipeline stages and a hold margin of its own at the memory inputs,
  detailed routing with antenna rounds, fill, a scripted ECO stage on
  sign-off's parasitics, and GDS.
- The frozen outline: a die of 2,676.48 x 1,338.12 um (2.00:1), set in
  the floorplan and held by the floorplan check, which fails on a shrunk
  die (run 022).
- The flow repeats exactly: two clean clones of one commit gave the same
  databases byte for byte at every stage (run 023).
- The hand-off views (`make handoff`) and their check against the routed
  netlist (`make check-views`), which fails on a planted bad view.
- The CORDIC's first stage. A setup margin of 0.4 ns on the balanced
  stage registers during repair took its share from 99.7% (run 018) and
  88.9% (run 019) to 83.5% (run 024). The worst path into it carries
  0.028 ns of wire delay over 687 um (run 024), against 0.048 ns in run
  018.
- Hold at the memory inputs. An extra hold margin of 0.08 ns at the
  memory pins in the flow, and 0.05 ns in the ECO stage on sign-off's
  parasitics, left hold at +0.100 ns in every mode (run 024).

Open:

- Size. At three lanes the block routes at 70,165 cells, about twice the
  required 32,000 cells, with five memories instead of six. Every unit is
  larger than the plan's budget (run 001).
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Power at the modem's rate has no target yet. At 34.05 mW the block
  spends nearly all of it on the clock while it idles 99% of the time:
  the lanes and the CORDIC are clock-gated, but the pilot correlator,
  sequencer, detector, register file, egress, Gold generator and ingress
  are not, and their flip-flops draw 19.06 mW (run 025).
- Resets, cases that no run reaches. A core-backed register access whose
  wait a fabric reset cuts, and a core reset during such a wait, are
  described in the interface description but no bench run makes them.
  The fab reset phase run passes on the RTL and on the routed netlist,
  both at zero delay; it has not been run with cell and wire delays. At
  power-on both resets must be applied: three fabric-side registers have
  no reset, so a fabric reset alone could leave `COMMIT` busy until a
  core reset.
- Register fields outside their documented ranges (`nb_prb0` above 104,
  `n_id` above 503) are stored as written and not checked.
- Thin margins. The recovery of the core reset into `u_lane2` meets
  setup by 0.005 ns at sign-off. The ECO stage's setup margin of 0.05 ns
  on sign-off's parasitics did not reach it.
- Hold delay cells on the accumulate paths. Hold repair in the flow still
  puts delay cells on the lanes' write data into the memories, which miss
  setup on sign-off's parasitics (by 0.641 ns in run 024) until the ECO
  stage turns them into buffers. The flow's estimate reads those paths
  0.44 ns better than sign-off; the cause is not found.
- ECO routing. Diodes placed ahead of the ECO's detailed routing left a
  pin without router access (`DRT-1231`); the stage now repairs antennas
  on the routed wires only. The fallbacks that it keeps for such a stop
  (moving the named cells, then routing every net again) failed on run
  024's database and are untested beyond it.
- The surviving mutant (`u_gold.phase[0]` held at 1) cannot be caught by
  any bench run: `make prove-gold-phase` proves that no output differs
  from a core reset with `scan_en` at 0 (run 025). Sign-off still counts
  it as a survivor, since its own proof is undecided, and the joining of
  the six proofs is reasoning written in the verification plan, not a
  proof of its own. With `scan_en` high outside the test modes nothing is
  proved.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
SymbiYosys with yices, Verilator, Icarus Verilog, KLayout (with
`strmcmp`), Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
fab reset phase run, the mutation analysis and coverage, the proofs of
the surviving mutant, synthesis and the flow stages through global placement with the flow check and the
floorplan checks (including their fault cases), and `signoff run --early`
on the placed database. It took 10 minutes in a rehearsal of commit
`455316a` on a clean clone with an empty home (flow threads pinned at 6).

To rebuild the block and its views from a clean checkout, with the locked
limits beside it:

    make signoff
    make handoff

`make signoff` runs every stage to GDS, the ECO stage where sign-off's
parasitics leave a setup or hold miss, the hand-off views, the full
sign-off run and the own checks. It fails if any of them fails. It runs
at a pinned thread count (`FLOW_THREADS=6`), at which the flow repeats
exactly.

| Target | What it does |
|---|---|
| `make bench` | lock, design description, the twelve testbench runs and the fab reset phase run |
| `make reset-phase` | the fab reset phase run alone |
| `make prove-gold-phase` | the proofs that the surviving mutant changes no output (about 30 s) |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, mutants, the proofs of the survivor, placement and early sign-off, as CI runs them |
| `make signoff` | everything to GDS, the views, sign-off and the own checks (about 3 hours at 6 threads); `SIGNOFF_FLAGS=--record` records the figures |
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
