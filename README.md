# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
MPDCCH candidates coherently (one candidate per lane, three lanes), judges
each candidate on its combined DMRS energy and streams the combined REs of
the candidates that pass to the decoder. It is a hard macro on IHP SG13G2,
clocked at 122.88 MHz, with a 48 MHz AHB-Lite register clock and five
512x64 SRAM macros (two input buffers and one combining memory per lane).
The lane count was set to three by the size rule of the plan (run 001).

![routed rcs_top, run 019](runs/img/route_small.png)

The design is **signed off**: `signoff run signoff/rcs_top.toml` gave
SIGNOFF PASS on the routed database of run 019, with 28 checks passed and
lock, frozen, rebuilt, levels, faults and record not applicable (the lock
has nothing to compare in the clean clone where the run was made, and
`signoff run --only lock` passes in the working tree). The kit's extra
DRC rules are left out, as a release run leaves them out on a block of
over 10,000 cells; run on their own on run 019's GDS they reported no
marker (see the open items). The figures come from run 019: `make
signoff FLOW_THREADS=6` in a clean clone of commit `a9dd71c` (RTL of
`4cdfffe`), which passed every check's items but failed on five stale
rows of `signoff/pending` and on the record check, then the same database
judged again with `--record` and an empty pending list, which wrote
`runs/signoff.csv`. Later commits change only documents, records, the
pending list, `runs/signoff.csv` and a comment in `signoff/rcs_top.toml`,
except the reset fix of review item L6 (RTL, model, the `fab_reset` case
and the crossing entries) and the fab reset phase run, a testbench of its
own outside sign-off. Neither has been through the flow yet.

| Item | Target | Measured | Source |
|---|---|---|---|
| core_clk, sign-off | 8.138 ns at slow and fast, every mode | +0.501 ns setup in func at slow (recovery of the core reset into `u_lane2`), +0.514 ns on data paths (`u_lane0`), by sign-off's max-RC extraction | run 019 |
| Hold, sign-off | 0 ns at fast, every mode | +0.043 ns (`u_ingress` into an input buffer's `A_DIN`) in func, shift and capture | run 019 |
| core_clk, flow | 8.138 ns | +0.593 ns setup, +0.053 ns hold at fast (flow's OpenRCX, nominal RC, an estimate) | run 019 |
| Decision latency | at most 1,475 cycles | 1,122 cycles | bench `workload` |
| Throughput | 1 RE per cycle in the data pass | 1.000 | bench `workload` |
| Bench | twelve runs pass | 12 of 12, 16 of 16 items; the same on the synthesized and final netlists (gatesim 24 of 24) | run 019 |
| Mutants | 26 of 30, 14 of 20 (control) | 29 of 30, 20 of 20 | run 019 |
| Coverage | 90% lines and branches | 99.5% lines, 98.7% branches | run 019 |
| RTL match | final netlist equals the RTL | proved but for 10 bits of `u_pilot_corr.phi`, which rest on 20,000 random cycles | run 019 |
| Size | about 32,000 cells and six macros | 60,470 cells synthesized, 69,048 routed, five macros | runs 001, 019 |
| Utilization, routed | 53% (own bound 50 to 56%) | 53.18%: 1,105,753 um2 of cells and 750,512 um2 of memories in a core of 2,544.00 x 1,372.14 um | run 019 |
| Outline | about 2:1 | die 2,564.16 x 1,394.82 um (1.84:1) | run 019 |
| Fanout | no core_clk register above 16 pins | 16 at most | run 019 |
| Stage balance | 60 to 95% of the period | lanes 82.5 to 93.3%, CORDIC 67.6 to 89.0% | run 019 |
| Scan shift | every chain shifts through | 8 of 8 chains | run 019 |
| Four-state check | no control output unknown after reset | none | run 019 |
| Power | no bar | 61.2 mW in the bench workload at the typical corner (clock tree 20.1 mW, memories 5.6 mW), an estimate from activity without cell delays | run 019 |
| IR drop | 1% per rail | 0.08% (0.97 mV) on each rail, fed at the assumed chip strap crossings | run 019 |
| Routing | clean, Metal1 to Metal5 | 0 router violations, 0 antenna nets | run 019 |
| LVS | clean | 10 of 10 items | run 019 |
| DRC | clean | 0 markers from the kit's main rules in sign-off; 0 from the extra rules, run apart from sign-off | run 019 |

## What is closed and what is open

Closed:

- Specification, interface description, review table, integration notes
  and verification plan in `doc/`.
- The bit-exact reference model and the twelve generated test cases.
- The RTL of every unit, at three lanes, with the bench passing all twelve
  runs on the RTL and on the synthesized and routed netlists, and the
  mutation and coverage bars met (coverage is part of `make ci`).
- Constraints for the `func`, `shift` and `capture` modes, and the flow
  from synthesis to GDS in the project's own stages: scan stitching by
  placement (seven chains on `core_clk`, one on `fab_clk`), clock trees
  with delay cells on the reset synchronizers' raw resets, repair after
  the tree and at global routing with corner-scaled wire estimates,
  detailed routing with antenna rounds, fill, GDS, and a scripted ECO
  stage on sign-off's parasitics (not needed by run 019).
- `make signoff` from a clean checkout to GDS, the full sign-off run in
  all three modes at the slow and fast corners, and the own checks
  (run 019, 2 h 27 min at 6 threads).
- The own checks on the routed database: utilization, stage balance,
  fanout, scan shift and the four-state check pass.

Open:

- DRC extra rules. The kit's extra rules are left out of sign-off
  (`decks.extra_rules = false`), as a release leaves them out on a block
  of over 10,000 cells. Run apart from sign-off with sign-off's scripts of
  run 017, all six parts of them reported no marker on run 017's GDS and
  on run 019's GDS (the longest part took 1 h 34 min). These runs are not
  part of `make signoff`.
- Size. At three lanes the block routes at 69,048 cells, about twice the
  required 32,000 cells, with five memories instead of six. Every unit is
  larger than the plan's budget (run 001).
- Data scrambling (review item R1). Data REs are combined as received, so
  the combined data are valid only within one scrambling block.
- Resets near a clock edge (review item L6). A fabric reset that asserted
  at a `core_clk` edge could load part of the configuration copy, because
  the crossing flops were cleared asynchronously by the other domain's
  reset. The RTL after run 019 fixes it: no reset of one domain clears a
  flop that the other loads, and a commit in flight at a fabric reset is
  completed. The bench, mutants and coverage pass on it; the flow and
  sign-off (crossings, timing, the four-state check) have not been run on
  it yet, and the directed run `fab_reset_phase` is being written.
- CORDIC first stage. Its inputs come from the pilot correlator, and its
  share of the period moves with placement: 99.7% in run 018 against the
  95% bound of the stage balance, 88.9% in run 019 with the same RTL.
  Sign-off's setup slack stayed positive in both (+0.028 ns in run 018).
  Moving micro-rotation 1 out of that stage (run 020) left it at 88.4%,
  so the distance, not the logic, sets it; that run missed hold by 0.036
  ns at one lane memory input and was not adopted.
- Run-to-run spread. Sign-off's setup slack read +0.028, +0.501 and
  +0.268 ns in runs 018 to 020 on nearly the same RTL and flow, and the
  record check allows 2% of the period (0.163 ns) against run 019's
  figures, so a `make signoff` whose database differs from run 019's can
  fail that check without a timing miss. Whether a rerun at the default 6
  threads reproduces run 019 exactly has not been tried.

## Freeze

The RTL of commit `4cdfffe` is ready to freeze: the routed block of run
019 meets timing in every mode and corner at sign-off, the final netlist
matches this RTL, no register drives more than 16 pins, and every
pipeline stage lies within 60 to 95% of the period.

The outline for the freeze is a die of 2,564.16 x 1,394.82 um, a core of
2,544.00 x 1,372.14 um (363 rows) inside 10 um margins, at which cells
and memories fill 53.18% of the core on run 019's routed database:
1.84:1 west to east. The width is set by the north row of three memories
and their channels, so a die of 2:1 would fill its core to about 58%.

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
fab reset phase run, the mutation analysis and coverage, synthesis and the
flow stages through global placement with the flow check and the floorplan
check (including its fault case), and `signoff run --early` on the placed
database. It takes about 30 minutes (flow threads pinned at 6).

| Target | What it does |
|---|---|
| `make bench` | lock, design description, the twelve testbench runs and the fab reset phase run |
| `make reset-phase` | the fab reset phase run alone |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement, with their checks |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above that CI runs |
| `make signoff` | every stage to GDS, the full sign-off run on the routed database and the own checks (about 1.75 hours of flow, half an hour of sign-off and 10 minutes of own checks) |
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
