# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 017](runs/img/route_small.png)

The design is **not signed off**: the full `signoff run` of the routed
block (run 017) fails slack, electrical, antenna and the RTL match, its
DRC had not finished when this was written, and the misses below stand
in `signoff/pending`. The RTL is that of commit `a8c11e4`. The routed figures
come from run 017: the flow stages of `make flow-gds` in a clean clone of
commit `73bcbd0` (RTL of `a8c11e4`, 6 threads) up to `final.odb`, the GDS
streamed from it with the flow's KLayout command, and the full
`signoff run signoff/rcs_top.toml -D stage=final` with the configuration
of commit `1887451`. Later commits change only the default of the judged
stage, the stage-balance script (whose corrected figures are quoted),
documents and records.

| Item | Target | Measured | Source |
|---|---|---|---|
| core_clk, sign-off | 8.138 ns at slow and fast, func | -0.180 ns setup in func at slow (four paths in `u_lane1`), by sign-off's max-RC extraction | run 017 |
| Hold, sign-off | 0 ns at fast, every mode | -0.039 ns at fast in every mode (lane memory inputs); -0.021 ns removal of `fab_rst_n` in shift and capture | run 017 |
| core_clk, flow | 8.138 ns | +0.168 ns setup, -0.008 ns hold at fast (flow's OpenRCX, nominal RC) | run 017 |
| ECO stage | no setup, hold or antenna miss | +0.053 ns setup, +0.060 ns hold at fast (flow's OpenRCX), 0 antenna nets; a partial sign-off run on it (antenna, routing, parasitics, slack, electrical, clocks): antenna and routing pass, func hold met, but recovery -0.320 ns (core reset tree to `u_lane0/store`, 32 endpoints), removal -0.019 ns in the test modes, and 5 memory-pin slews up to 0.890 ns | run 017 |
| Decision latency | at most 1,475 cycles | 1,122 cycles | bench `workload` |
| Throughput | 1 RE per cycle in the data pass | 1.000 | bench `workload` |
| Bench | twelve runs pass | 12 of 12, 16 of 16 items; the same on the synthesized and final netlists (gatesim) | `make bench`, run 017 |
| Mutants | 26 of 30, 14 of 20 (control) | 29 of 30, 20 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 98.7% branches | `make mutants` |
| Size | about 32,000 cells and six macros | 62,901 cells placed, 68,429 routed, five macros | runs 001, 016, 017 |
| Utilization, routed | 53% (own bound 50 to 56%) | 53.30%: 1,099,871 um2 of cells and 750,512 um2 of memories in a core of 2,544.00 x 1,364.58 um | run 017 |
| Outline | about 2:1 | die 2,564.16 x 1,387.26 um (1.85:1) | run 017 |
| Fanout | no core_clk register above 16 pins | 5 above on the routed database (22 and 23 at the input sign bits, with the memory diodes; 17 at `u_pilot_corr/sign_q[3]`); none above 16 at placement | runs 014, 017 |
| Stage balance | 60 to 95% of the period | lanes 80.1 to 92.6%, CORDIC 71.2 to 91.8% | run 017 |
| Scan shift | every chain shifts through | 8 of 8 chains | run 017 |
| Four-state check | no control output unknown after reset | none | run 017 |
| IR drop | 1% per rail | 0.08% on VDD and on VSS, fed at the assumed chip strap crossings | run 017 |
| Routing | clean, Metal1 to Metal5 | 0 router violations; 1 antenna net at ratio 202.7 against 200 (`u_lane2/net12222`) | run 017 |
| LVS | clean | 10 of 10 items | run 017 |
| DRC | clean | not finished when this was written: seven of its eight parts (front, back, wells and five of six extra decks) reported no marker; the sixth extra deck was still running after 78 minutes | run 017 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes
  and verification plan in `doc/`.
- The bit-exact reference model and the twelve generated test cases.
- The RTL of every unit, at three lanes, with the bench passing all twelve
  runs, on the RTL and on the synthesized and routed netlists, and the
  mutation and coverage bars met (coverage is part of `make ci`).
- Constraints for the `func`, `shift` and `capture` modes, and the flow
  from synthesis to GDS in the project's own stages: scan stitching by
  placement (seven chains on `core_clk`, one on `fab_clk`), clock trees,
  repair after the tree and at global routing, detailed routing with
  antenna rounds, fill, GDS, and a scripted ECO stage on sign-off's
  parasitics.
- In the full sign-off run of run 017: design, size, bench, gatesim,
  coverage, mutants, structure, crossings,
  equivalence (with `scan_en` held at 0), placement, grid, macros,
  parasitics, corners, routing, LVS, clocks, SDC, constraints, exceptions,
  power and IR drop pass. The lock had nothing to compare in the clean
  clone; `signoff run --only lock` passes in the working tree.
- The own checks on the routed database: utilization, stage balance,
  scan shift and the four-state check pass.

Open (the sign-off and own-check misses are in `signoff/pending`):

- Sign-off. The full `signoff run` of run 017 on the routed database
  fails slack (setup -0.180 ns in func at slow in `u_lane1`; hold -0.039
  ns at fast at the lane memories' inputs in every mode; removal -0.021
  ns of `fab_rst_n` at the first flops of `u_regs/u_fab_reset_in_core` in
  shift and capture), electrical (six `A_DIN` slews of `u_lane1`'s memory
  up to 0.760 ns against 0.595 ns, one load of 318 fF against 300 fF) and
  antenna (one net at 202.7 against 200). The ECO stage repairs the
  data-path setup miss, the func hold misses and the antenna on
  sign-off's parasitics (+0.053 ns setup and
  +0.060 ns hold by the flow's extraction, no antenna net), but sign-off
  on its database (a partial run: antenna, routing, parasitics, slack,
  electrical and clocks) reads the core reset's recovery into
  `u_lane0/store` at -0.320 ns after the full reroute and the memory-pin
  slews at up to 0.890 ns, so it is no better overall. The ECO does not
  reach the removal miss, whose path runs from the port straight to the
  synchronizer's flops.
- RTL match. The `rtl` check, which compares the final netlist with the
  RTL, leaves 172 RTL registers without a partner (for example
  `u_lane1.operand_cos[16]`, merged by synthesis) and finds 820 of 8,282
  next states and 6 of 1,420 memory inputs different. The final netlist
  equals the synthesized one (`equiv` passes) and both pass the twelve
  bench runs (`gatesim`); the cause has not been analysed yet.
- Fanout. On the routed database the sign bits of the input samples
  (`u_ingress` `beat_i[11]`, `beat_q[11]`, `even_i[11]`, `even_q[11]`)
  reach 22 and 23 pins: each feeds four sign-extension bits of both input
  buffers' words, and each memory pin carries an antenna diode.
  `u_pilot_corr/sign_q[3]` reaches 17. At placement none was above 16.
- Size. At three lanes the block places at 62,901 cells, about twice the
  required 32,000 cells, with five memories instead of six. Every unit is
  larger than the plan's budget (run 001).
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Resets near a clock edge. A fabric reset that asserts at a `core_clk` edge
  can load part of the configuration copy, because the crossing flops are
  cleared asynchronously by the other domain's reset.

## Freeze

The RTL of commit `a8c11e4` is ready to freeze as far as the timing,
stage balance and utilization of the routed block go: the CORDIC's eighth
stage closed the last long path (run 016), the stage balance is within 60
to 95% everywhere, and the routed block fills 53.30% of its core. It is
not frozen while the fanout of the input sign bits stays above 16 pins
(see the open items), since that needs a change in `rcs_ingress`.

The outline at which cells and memories fill 53% of the core on the
routed database of run 017 (1,099,871 um2 of cells and 750,512 um2 of
memories, 1,850,383 um2 in all) is a core of 2,544.00 x 1,372.4 um, a
die of 2,564.16 x 1,395.1 um with the flow's 10 um margins: 1.84:1 west
to east. The width is set by the north row of three memories and their
channels, so the outline cannot reach 2:1 at 53% without leaving the
width to the logic. Run 017's own die, 2,564.16 x 1,387.26 um, fills
53.30%.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
mutation analysis and coverage, synthesis and the flow stages through
global placement with the flow check and the floorplan check (including
its fault case), and `signoff run --early` on the placed database. It
takes about 30 minutes (flow threads pinned at 6).

| Target | What it does |
|---|---|
| `make bench` | lock, design description and the twelve testbench runs |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above that CI runs |
| `make signoff` | every stage to GDS, the full sign-off run on the routed database and the own checks (about 2.5 hours of flow and 1.5 of sign-off) |
| `make signoff FLOW_FINAL=eco` | the same with the ECO stage on sign-off's parasitics before the GDS |
| `make images` | the layout picture and the congestion map in `runs/img/` |
| `make checks DB=...` | the own checks on a database |

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule and floorplan
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the reference model, test cases and testbench runs
- `doc/integration.rst`: integration notes
- `runs/`: a table of the runs (`runs.csv`) and a record of each run that
  decided something
