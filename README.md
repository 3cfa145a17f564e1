# rcs_top: MPDCCH repetition-combining screener

`rcs_top` is the screener of an NB-IoT/LTE-M modem's receiver. It takes the
FFT's resource elements of a six-PRB narrowband, combines the repetitions of
four MPDCCH candidates (one per lane) coherently, judges each candidate on
its combined DMRS energy and streams the combined REs of the candidates
that pass to the decoder. It is a hard macro on IHP SG13G2, clocked at
122.88 MHz with a 48 MHz AHB-Lite register clock, with six 512x64 SRAM
macros (two input buffers and one combining memory per lane).

![placed rcs_top](runs/img/place.png)

The design is **not signed off**. The figures below come from commit
`COMMIT` (RTL) and the runs named in the table.

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk | 8.138 ns at slow, 5% OCV | | |
| fab_clk | 20.833 ns | | |
| Decision latency | at most 1,475 cycles | | bench `workload` |
| Throughput | 1 RE per cycle in the data pass | | bench `workload` |
| Size | about 32,000 cells and six macros | | |
| Outline | about 2:1, 53% utilization | | |

## What is closed and what is open

## Using the repository

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcs_top.toml --only lock,design,bench`, the
mutation analysis and coverage, the flow through global placement with its
checks, `signoff run --early` on the placed database and the floorplan
check.

| Target | What it does |
|---|---|
| `make bench` | lock, design description and the twelve testbench runs |
| `make mutants` | mutation analysis and coverage of the testbench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis and the flow's stages through global placement |
| `make ci` | all of the above that CI runs |

## Documents

- `doc/specification.rst`: the design, its arithmetic and schedule
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and what covers them
- `doc/verification.rst`: the reference model, test cases and testbench runs
- `doc/integration.rst`: integration notes
- `runs/`: a table of the runs and a record of each run that decided something
