# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 028](runs/img/route_small.png)

Release 1.1 of the block recovers the power that the clock spent while
the block idles, closes the margins that release 1.0 left thin, and puts
spare cells into the base layers. Seven more units sit behind clock gates,
each proved against itself with its gates held open, and the flow times
the routed design as sign-off does. The figures below come from run 028:
a clone built from synthesis with the locked limits beside it, whose last
`make signoff` ran at commit `4e45c96` with `--record`, and `signoff run
--release` at commit `d6b9e0b`, which adds that record. Later commits
change only documents. Release 1.0.1's figures stand beside them.
`signoff run --release` gave **SIGNOFF PASS** with 32 checks passed (frozen and levels not applicable), with the lock, the rebuilt views and the recorded figures compared, and the modem configuration met its power goals. Release 1.1 passes sign-off, but its hand-off is not complete: the requirements hand a block off only when sign-off passes and the stage-balance and fanout reports meet their targets on the same routed database, and on run 028's database 21 `core_clk` registers drive more than 16 input pins (see Open). Release 1.0.1 is the last release whose hand-off is complete. Release 1.2, which repairs the fanout, is in progress.

Release 1.2 is built but not signed off. Run 029 built commit `e6af077`
from nothing in a fresh clone with `make signoff SIGNOFF_FLAGS=--record`.
Sign-off passed 30 checks and failed only `rebuilt`, because the views
committed then were run 028's. The views of run 029 are now committed
(`c7d0199`), and the `rebuilt` check alone passes 4 of 4 on that database,
but the full run and `signoff run --release` were not repeated. Its
figures: setup +0.303 ns, hold +0.080 ns, recovery +2.364 ns, modem-rate
power 3.644 mW and 3,644 nJ, bench workload 50.98 mW, IR drop 0.082%,
flow against sign-off 0.000 ns, no hold cell below +0.10 ns of setup,
mutants 28 of 30 and 16 of 20, coverage 99.5% and 96.7%, fab reset phase
run on the routed netlist 574 bits, stage balance 64.0 to 93.2%. The
fanout repair left one register above the bound: `u_lane2/in_high[4]`
drives 17 pins once routed (15 functional, the SCD pin and an antenna
diode). Every register copy stays within 14 functional pins (run 029).

| Item | Target | Release 1.1 (run 028) | Release 1.0.1 (run 025) |
|---|---|---|---|
| Power at the modem's rate (`+test=modem +pace=modem`, second subframe period) | at most 6.81 mW and 6.81 uJ per subframe period (modem configuration's goals) | 3.65 mW, 3,646 nJ: clock tree 2.90 mW, registers 0.61, logic 0.11, memories 0.02 (typical corner, an estimate) | 34.05 mW, 34,051 nJ: clock tree 14.63, registers 19.28, logic 0.12, memories 0.02 |
| Power in the bench workload | not above 61.75 mW | 49.32 mW (clock 15.91 mW, memories 5.57 mW, an estimate) | 61.75 mW |
| Setup, sign-off | 8.138 ns at slow and fast, every mode; own target +0.10 ns in every path group | +0.177 ns in func at slow (`u_lane1/high3[2]` to `u_lane1/sum_q[7]`); recovery +1.913 ns; shift and capture +5.53 ns | +0.005 ns (recovery into `u_lane2/product_q[10]`) |
| Hold, sign-off | 0 ns at fast, every mode | +0.067 ns (`u_regs/u_core_reset_in_fab/held` to `u_regs/u_cdc_reg/request_toggle`) | +0.100 ns |
| Flow against sign-off | 0.05 ns on the 100 worst `core_clk` endpoints of the routed database | 0.000 ns | 0.44 ns |
| Hold cells | none on a path with less than +0.10 ns of setup at sign-off | none of 1,172 (`check_hold_cells`) | 8 below, the worst at -0.641 ns before the ECO |
| Decision latency | at most 1,475 cycles | 1,122 cycles | 1,122 cycles |
| Throughput | 1 RE per cycle in the data pass | 1.000 | 1.000 |
| Bench | twelve runs pass | 12 of 12 (16 of 16 items); gatesim 24 of 24 from three random starts and from ones | 12 of 12; gatesim 24 of 24 |
| Fab reset phase run | the core's copy is the whole old or the whole new block | RTL 95 of 95 steps; routed netlist 95 of 95 steps, all 574 bits of the copy found (zero delay) | 95 of 95 on both |
| Clock-gate proofs | every gated unit equals itself with its gates held open | 8 proofs pass, every fault case fails | (new) |
| Mutants | 26 of 30, 14 of 20 (control) | 28 of 30, 20 of 20 (19 of 20 by the twelve runs alone) | 29 of 30, 20 of 20 |
| Coverage | 90% lines and branches | 99.46% lines, 96.61% branches | 99.45%, 98.56% |
| RTL match | final netlist equals the RTL | 78 of 78 outputs and 8,470 of 8,491 registers' next states proved, the rest on random runs | 8,543 of 8,564 |
| Size | about 32,000 cells and six macros | 63,560 cells synthesized, 75,554 placed with 690 spares and 756 tie cells, five macros | 61,258 and 70,165 |
| Die area | at most 3,600,000 um2 | 3,581,451 um2 | the same |
| Utilization, routed | 53% (own bound 50 to 56%) | 55.15%: 1,176,647 um2 of cells and 750,512 um2 of memories | 53.53% |
| Fanout | no `core_clk` register above 16 pins | 21 registers above 16, the worst 210 (open) | 16 at most |
| Stage balance | 60 to 95% of the period | lanes 81.6 to 89.7%, CORDIC 64.6 to 87.6% | lanes 80.9 to 90.0%, CORDIC 67.8 to 84.6% |
| Scan shift | every chain shifts through | 8 of 8 chains (1,092 flops on each `core_clk` chain, 681 on `fab_clk`); the 66 spare flip-flops off the chains by name | 8 of 8 chains |
| Four-state check | no control output unknown after reset | none in 416 samples | none |
| Spare cells | about 1% of the placed cells | 690 (0.91%) in six groups | (new) |
| IR drop | 1% per rail | 0.062% (0.75 mV) on VDD, 0.062% on VSS | 0.077% |
| Routing, LVS, DRC | clean | 0 violations and 0 opens of 73,910 nets; LVS 10 of 10; 0 DRC markers from 590 main rules | the same |
| Views | boundary timing through the models equals flat timing | 173 to 176 ports in each mode and corner, at most 0.9 ps apart (tolerance 5 ps) | within 0.9 ps |
| Release bars | `signoff run --release` passes | SIGNOFF PASS, 32 checks (lock 3 of 3, rebuilt 4 of 4, record 18 of 18) | SIGNOFF PASS, 32 checks |

## What is closed and what is open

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

- Register fanout (own check). Register copies brought run 028's 21
  registers within the bound, but on run 029's routed database
  `u_lane2/in_high[4]` drives 17 pins, because the router put an antenna
  diode on a register with 15 functional pins. Thirteen registers (nine in
  the lanes, four in the pilot correlator) have 15 functional pins, and the
  placed check in `make place` counts the SCD pin but keeps no pin for a
  diode. The fix is one more copy of each and a placed check that keeps
  that pin. Listed in `signoff/pending`.
- Release 1.2 is not signed off: the full sign-off run with run 029's
  views and `signoff run --release` were not run.
- Mutants. Four control mutants in the register copies survive the locked
  bench; `scripts/prove_copies.sh` (`make prove-copies`, in `make ci`)
  fails on each of them.
- Size. The block routes at 75,554 placed cells, about twice the
  required 32,000, with five memories instead of six; every unit is larger
  than the plan's budget (run 001). The spare cells, their tie cells and the
  lanes' and CORDIC's reset ties add to it.
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Power at the modem's rate still goes mostly to the clock tree: 116 delay
  buffers on the root of `core_clk` balance the ungated registers against
  the gated branches.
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
  needed, and the fallbacks for a pin without router access
  (`DRT-1231`) are untested beyond run 024.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
SymbiYosys with yices, Verilator, Icarus Verilog, KLayout (with
`strmcmp`), Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
fab reset phase run, the random-start runs, the mutation analysis and
coverage, the proofs of the surviving mutant, the clock-gate proofs and
the proof of the sequencer against release 1.0.1, synthesis and the flow stages through global placement with the flow check
and the floorplan checks (including their fault cases), and `signoff run
--early` on the placed database. A rehearsal of commit `c7d0199` on a clean clone with an empty home passed in 15 minutes (flow threads pinned at 8); the register copy proofs, added later, take about 11 s.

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
| `make prove-previous-release` | the proofs that each unit changed since release 1.0.1 gives the outputs of its release RTL (under a minute) |
| `make random-start` | the bench runs and the `neighbours` case from random register values, compared with the runs from zeros |
| `make flow-signoff-modem` | sign-off's power check and goals at the modem's rate on the routed database |
| `make flow-compare-slack` | the flow's routed timing against sign-off's on the 100 worst `core_clk` endpoints |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, random-start runs, mutants, the proofs of the survivor, of the clock gates and of the sequencer against release 1.0.1, placement and early sign-off, as CI runs them |
| `make signoff` | everything to GDS, the views, both sign-off runs and the own checks (about 3 hours at 8 threads); `SIGNOFF_FLAGS=--record` records the figures |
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
