# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 010](runs/img/route_small.png)

The design is **not signed off**: the full `signoff run` has not passed
yet, and the open items below stand. RTL, testbench and checks are those of
commit `5ef89e9` (its RTL equals that of `37aedcf`); the placement figures
come from the CI flow run of that RTL (run 011), and the routed figures
from run 010, whose RTL is older (commit `796ae69` with the CORDIC and Gold
generator of a later working tree).

| Item | Target | Measured | Source |
|---|---|---|---|
| core_clk, placed | WNS no worse than -0.41 ns at slow, 5% OCV, 0.25 ns uncertainty | -0.048 ns WNS, -0.383 ns TNS (estimate, placement parasitics) | run 011 |
| core_clk, routed | 8.138 ns at slow | +0.046 ns WNS, hold -0.013 ns at fast (flow's OpenRCX, older RTL) | run 010 |
| fab_clk | 20.833 ns | +6.2 ns slack at placement | run 005 |
| Decision latency | at most 1,475 cycles | 1,120 cycles | bench `workload` |
| Throughput | 1 RE per cycle in the data pass | 1.000 | bench `workload` |
| Bench | twelve runs pass | 12 of 12, 16 of 16 items | `make bench` |
| Mutants | 26 of 30, 14 of 20 (control) | 29 of 30, 20 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches | `make mutants` |
| Size | about 32,000 cells and six macros | 63,022 cells and five macros placed | runs 001, 011 |
| Utilization | 53% of the core | 54.3% placed | run 011 |
| Outline | about 2:1 | die 2,564.16 x 1,304.10 um (1.97:1) | run 011 |
| Fanout | no core_clk register above 16 pins | 23 above on run 010 (older RTL); 2 above (56, 17) in the current RTL's synthesis | run 012 |
| Stage balance | 60 to 95% of the period | lane stage 1 at 96.3% routed (older RTL), 76 to 86% placed (current); CORDIC 88 to 93% routed | runs 011, 012 |
| Utilization, routed | 53% | 56.57% | run 012 |
| Scan shift | every chain shifts through | 8 of 8 chains | run 012 |
| Four-state check | no control output unknown after reset | none | run 012 |
| Routing | clean, Metal1 to Metal5 | 0 router and 0 antenna violations | run 010 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes
  and verification plan in `doc/`.
- The bit-exact reference model and the twelve generated test cases.
- The RTL of every unit, at three lanes, with the bench passing all twelve
  runs and the mutation and coverage bars met.
- Constraints for the `func`, `shift` and `capture` modes, and the flow
  through placement with its flow check, floorplan check and early sign-off
  in CI.

Open:

- Sign-off. The full `signoff run signoff/rcs_top.toml` ran once, on the
  routed database of run 010, whose RTL predates the three-lane detector
  fix (run 013). Routing, LVS, antennas, grid, macros, clocks, parasitics,
  corners and the constraint checks passed; slack (setup -0.302 ns and
  hold -0.029 ns in func, recovery in the test modes), electrical,
  structure, crossings, equivalence, RTL match and gate simulation failed,
  power and IR drop could not run, and DRC was not finished. Each miss is
  listed in `signoff/pending`. It has not been run on the current RTL.
- Size. At three lanes the block places at 63,022 cells, about twice the
  required 32,000 cells, with five memories instead of six. Every unit is
  larger than the plan's budget (run 001).
- Fanout, stage balance and utilization after routing (run 012,
  `signoff/pending`). In the current RTL `u_pilot_corr.cordic_rotate`
  still reaches 56 pins inside the CORDIC through its one-bit `in_rotate`
  port, and `u_sequencer.pilot_active` 17.
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Resets near a clock edge. A fabric reset that asserts at a `core_clk` edge
  can load part of the configuration copy, because the crossing flops are
  cleared asynchronously by the other domain's reset.
- The RTL is not ready to freeze, because of the fanout items above and
  because the routed timing, stage balance and fanout have not been
  measured on the current RTL. On run 010's routed area (1,077,374 um2 of
  cells and 750,512 um2 of memories) cells and memories fill 53% of a core
  of 2,544 x 1,356 um, a die of about 2,564 x 1,378 um (1.86:1, since the
  width is set by the north row of memories). That outline is an estimate
  for the freeze, to be taken again from the routed current RTL.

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
takes about 30 minutes with 8 threads.

| Target | What it does |
|---|---|
| `make bench` | lock, design description and the twelve testbench runs |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above that CI runs |
| `make signoff` | every stage to GDS, the full sign-off run and the own checks |
| `make checks DB=...` | the own checks on a database |

## Documents

- `doc/specification.rst`: the design, its arithmetic, schedule and floorplan
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the reference model, test cases and testbench runs
- `doc/integration.rst`: integration notes
- `runs/`: a table of the runs (`runs.csv`) and a record of each run that
  decided something
