# rcs_top build and checks

SHELL := /bin/bash
CONFIG := signoff/rcs_top.toml
JOBS ?= 8

include flow/flow.mk

.PHONY: all cases bench reset-phase random-start reset-phase-netlist prove-gold-phase prove-clock-gates prove-copies prove-previous-sequencer prove-previous-release mutants place early ci signoff images clean

all: bench

# Regenerate the test cases from the reference model
cases:
	python3 model/gen_cases.py

# RTL checks: lock, design description and testbench, then the fab reset phase run
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)
	scripts/reset_phase.sh

# Fab reset at offsets around a core_clk edge, on its own testbench
reset-phase:
	scripts/reset_phase.sh

# The bench runs and the neighbours case from random register values, outputs compared with the runs from zeros
random-start:
	scripts/random_start.sh

# The same run on the netlist of a database, by default the ECO stage's
# DB defaults to the routed database for the own checks below, so pass it on only when it is given.
reset-phase-netlist:
	scripts/reset_phase_netlist.sh $(if $(filter command line environment,$(origin DB)),$(DB))

# Proofs that the surviving mutant of the Gold phase register changes no output
prove-gold-phase:
	scripts/prove_gold_phase.sh

# Proofs that no clock gate drops an edge that a register of its unit would use
prove-clock-gates:
	scripts/prove_clock_gates.sh

# Proofs that every register copy equals its original, then the mutants that they must catch
prove-copies:
	scripts/prove_copies.sh
	scripts/prove_copies.sh mutants

# Proof that the sequencer's outputs equal those of the sequencer of release 1.0.1
prove-previous-sequencer:
	scripts/prove_previous_sequencer.sh

# Proofs that each unit changed since release 1.0.1 gives the outputs of its release RTL
prove-previous-release:
	scripts/prove_previous_release.sh

# Mutation analysis and coverage of the testbench
mutants:
	signoff run $(CONFIG) --only mutants,coverage --out build/signoff/mutants -j $(JOBS)

# Constraints and taps of the placed design in every mode and corner
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early -j $(JOBS)

# Place the design and hold it to the flow and floorplan checks
place: flow-place flow-check flow-check-floorplan flow-check-floorplan-fault flow-check-floorplan-outline-fault flow-check-fanout-placed

# Register fanout of the placed design, with the SCD pin that stitching adds to each scan flop
.PHONY: flow-check-fanout-placed
flow-check-fanout-placed: $(FLOW_BUILD)/3_place.odb
	scripts/fanout.tcl $< placed

# The ECO stage's fanout hold: a net above Liberty's limit only through antenna diodes is held from
# repair_design, one with a slew miss is not; without the hold the test must fail
.PHONY: flow-check-diode-hold
flow-check-diode-hold:
	mkdir -p build/checks
	scripts/test_diode_fanout_hold.tcl > build/checks/diode_fanout_hold.log 2>&1 || (tail -5 build/checks/diode_fanout_hold.log; exit 1)
	! FLOW_TEST_NO_HOLD=1 scripts/test_diode_fanout_hold.tcl > build/checks/diode_fanout_hold_fault.log 2>&1
	grep -q "diode fanout hold: FAIL, held 0 nets" build/checks/diode_fanout_hold_fault.log

# Each register copy's placed and routed pin counts, for a run record: make fanout-copies RUN=NNN
.PHONY: fanout-copies
fanout-copies: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/eco.odb
	scripts/fanout.tcl $(FLOW_BUILD)/3_place.odb placed
	scripts/fanout.tcl $(FLOW_BUILD)/eco.odb
	scripts/fanout_copies.py build/checks/fanout_placed.rpt build/checks/fanout.rpt $(RUN) runs/$(RUN)-fanout-copies.rst

# Continuous integration: RTL checks, mutants and the proofs, flow to placement, early sign-off and the floorplan check
# Run four at a time, the flow first, since run one after another they took 38 minutes; each has its
# own build folder, and the flow's thread count stays pinned.
CI_JOBS ?= 4
ci:
	$(MAKE) -j $(CI_JOBS) ci-parts

.PHONY: ci-parts
ci-parts: place early bench random-start mutants prove-gold-phase prove-clock-gates prove-previous-sequencer prove-previous-release prove-copies flow-check-diode-hold

# Pictures for the run records: the routed layout and the global router's congestion map
PYTHON_EXE ?= python3
images: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/5_1_global_route.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -gui flow/scripts/congestion.tcl \
	  > $(FLOW_BUILD)/logs/congestion.log 2>&1 || (tail -5 $(FLOW_BUILD)/logs/congestion.log; exit 1)
	python3 scripts/images.py congestion $(FLOW_BUILD)/reports/5_1_congestion.csv runs/img/congestion.png 1200
	$(PYTHON_EXE) scripts/images.py layout $(FLOW_BUILD)/final.gds runs/img/route.png 1600
	$(PYTHON_EXE) scripts/images.py layout $(FLOW_BUILD)/final.gds runs/img/route_small.png 800

# Every stage to GDS from the committed files, then the full sign-off run and the own checks
signoff: flow-signoff

clean:
	rm -rf build/signoff

# Own checks on a database (default: the routed one)
DB ?= build/flow/final.odb
SPEF ?=

.PHONY: checks check-stage-balance check-fanout check-scan-shift check-xprop check-utilization check-hold-cells check-spares

check-stage-balance:
	scripts/stage_balance.tcl $(DB) $(SPEF)

check-fanout:
	scripts/fanout.tcl $(DB)

check-scan-shift:
	scripts/scan_shift.sh $(DB)

check-xprop:
	scripts/xprop.sh $(DB)

check-utilization:
	scripts/utilization.tcl $(DB)

check-hold-cells:
	scripts/check_hold_cells.tcl $(DB) $(SPEF)

# Spares by group and cell type, with the table of the integration notes in build/checks/spare_cells.rst
check-spares:
	scripts/spare_cells.tcl $(DB)

checks: check-utilization check-fanout check-stage-balance check-xprop check-scan-shift check-hold-cells check-spares
include flow/handoff.mk
