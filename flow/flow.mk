# rcs_top physical flow through placement

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_ORFS = $(abspath $(FLOW_BUILD))/orfs
FLOW_NETLIST = $(FLOW_BUILD)/1_synth.v

# Sources, as flow/config.mk finds them
ifneq ($(wildcard design.json),)
  FLOW_VERILOG ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
  FLOW_VERILOG ?= rtl/rcs_pkg.sv $(filter-out rtl/rcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Floorplan
# The outline is fixed at the RTL freeze. A die of 2:1 within the 3.6 mm2 of the limits holds the
# frozen cells and memories (1,856,265 um2 routed) at 53% of a core of 5534 sites by 348 rows
# (2656.32 x 1315.44 um). The memory rows take 2544.00 um from the west edge, so the 112 um
# beyond them lie at the east end, beside the egress, the detector and the output pins.
FLOW_CORE_WIDTH ?= 2656.32
FLOW_CORE_HEIGHT ?= 1315.44
FLOW_UTILIZATION ?= 53
FLOW_CORE_MARGIN ?= 10
FLOW_MACRO_HALO ?= 10
FLOW_PIN_CHANNEL ?= 150
FLOW_LANE_CHANNEL ?= 40
FLOW_LANE_DENSITY ?= 0.6
FLOW_PINS_NORTH ?= ahb_* fab_clk fab_rst_n decision_* irq
FLOW_PINS_SOUTH ?= core_clk core_rst_n test_mode scan_*
FLOW_PINS_WEST ?= s_axis_*
FLOW_PINS_EAST ?= m_axis_*
FLOW_REMOVE_ABC_BUFFERS := $(shell sed -n 's/^export REMOVE_ABC_BUFFERS *= *//p' flow/config.mk)

# Power grid
FLOW_STRAP_WIDTH ?= 2.0
FLOW_METAL5_PITCH ?= 40.0
FLOW_METAL5_OFFSET ?= 12.0
FLOW_TOPMETAL1_WIDTH ?= 4.0
FLOW_TOPMETAL1_PITCH ?= 100.0
FLOW_PIN_EDGE_STRAP ?= 38.8

# Placement
FLOW_PLACE_DENSITY ?= 0.62
FLOW_SETUP_MARGIN ?= 0.05
FLOW_MAX_ROUTING_LAYER ?= Metal5

FLOW_STAGE_VARS = FLOW_UTILIZATION FLOW_CORE_WIDTH FLOW_CORE_HEIGHT FLOW_CORE_MARGIN FLOW_MACRO_HALO FLOW_PIN_CHANNEL \
  FLOW_LANE_CHANNEL FLOW_LANE_DENSITY FLOW_PINS_NORTH FLOW_PINS_SOUTH FLOW_PINS_WEST FLOW_PINS_EAST \
  FLOW_REMOVE_ABC_BUFFERS FLOW_STRAP_WIDTH FLOW_METAL5_PITCH FLOW_METAL5_OFFSET FLOW_TOPMETAL1_WIDTH \
  FLOW_TOPMETAL1_PITCH FLOW_PIN_EDGE_STRAP FLOW_PLACE_DENSITY FLOW_SETUP_MARGIN FLOW_MAX_ROUTING_LAYER
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) \
  $(foreach var,$(FLOW_STAGE_VARS),$(var)="$($(var))")

# Stage keys
# A key hashes the content of a stage's scripts, its settings and the key of the stage before, so a
# stage runs again only when something that it reads has changed. Lines that are only a # comment
# are left out, so a changed comment in a script or setting file reruns nothing.
flow_key = $(shell (cat $(1) | grep -v '^[[:space:]]*\#'; echo '$(2)') | sha256sum | cut -c1-16)
FLOW_KEY_synth := $(call flow_key,flow/config.mk $(FLOW_VERILOG),)
FLOW_KEY_2_1_floorplan := $(call flow_key,flow/scripts/load.tcl flow/scripts/floorplan.tcl,$(FLOW_KEY_synth) \
  $(FLOW_UTILIZATION) $(FLOW_CORE_WIDTH) $(FLOW_CORE_HEIGHT) $(FLOW_CORE_MARGIN) $(FLOW_MACRO_HALO) $(FLOW_PIN_CHANNEL) \
  $(FLOW_LANE_CHANNEL) $(FLOW_LANE_DENSITY) $(FLOW_PINS_NORTH) $(FLOW_PINS_SOUTH) $(FLOW_PINS_WEST) \
  $(FLOW_PINS_EAST) $(FLOW_REMOVE_ABC_BUFFERS))
FLOW_KEY_2_2_scan := $(call flow_key,flow/scripts/load.tcl flow/scripts/scan.tcl,$(FLOW_KEY_2_1_floorplan))
FLOW_KEY_2_3_tapcell := $(call flow_key,flow/scripts/load.tcl flow/scripts/tapcell.tcl,$(FLOW_KEY_2_2_scan) \
  $(FLOW_MACRO_HALO))
FLOW_KEY_2_4_pdn := $(call flow_key,flow/scripts/load.tcl flow/scripts/pdn.tcl,$(FLOW_KEY_2_3_tapcell) \
  $(FLOW_STRAP_WIDTH) $(FLOW_METAL5_PITCH) $(FLOW_METAL5_OFFSET) $(FLOW_TOPMETAL1_WIDTH) $(FLOW_TOPMETAL1_PITCH))
FLOW_KEY_3_place := $(call flow_key,flow/scripts/load.tcl flow/scripts/place.tcl constraints/rcs_top.sdc,$(FLOW_KEY_2_4_pdn) \
  $(FLOW_PLACE_DENSITY) $(FLOW_SETUP_MARGIN) $(FLOW_MAX_ROUTING_LAYER))

.PHONY: flow-synth flow-floorplan flow-scan flow-tapcell flow-pdn flow-place flow-check flow-check-floorplan \
  flow-check-floorplan-fault flow-check-floorplan-outline-fault flow-clean FORCE_FLOW_KEY
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
flow-scan: $(FLOW_BUILD)/2_2_scan.odb
flow-tapcell: $(FLOW_BUILD)/2_3_tapcell.odb
flow-pdn: $(FLOW_BUILD)/2_4_pdn.odb
flow-place: $(FLOW_BUILD)/3_place.odb

# Rewrite a key file only when its content changes
$(FLOW_BUILD)/keys/%.key: FORCE_FLOW_KEY
	@mkdir -p $(@D)
	@echo '$(FLOW_KEY_$*)' | cmp -s - $@ || echo '$(FLOW_KEY_$*)' > $@

# Synthesis in OpenROAD-flow-scripts, stopped after 1_synth
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/keys/synth.key
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: synthesis of $(words $(FLOW_VERILOG)) files"
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) \
	  NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(FLOW_VERILOG))" clean_synth synth \
	  > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -40 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	cp $(FLOW_ORFS)/reports/ihp-sg13g2/rcs_top/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth.rpt
	cp $(FLOW_ORFS)/results/ihp-sg13g2/rcs_top/base/1_2_yosys.v $@

# Own stages in OpenROAD
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/keys/$(1).key | $(2)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: stage $(1)"
	$(FLOW_ENV) bash -o pipefail -c 'openroad -exit -no_init flow/scripts/$(3).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log'
endef
$(eval $(call flow_stage,2_1_floorplan,$(FLOW_BUILD)/1_synth.v,floorplan))
$(eval $(call flow_stage,2_2_scan,$(FLOW_BUILD)/2_1_floorplan.odb,scan))
$(eval $(call flow_stage,2_3_tapcell,$(FLOW_BUILD)/2_2_scan.odb,tapcell))
$(eval $(call flow_stage,2_4_pdn,$(FLOW_BUILD)/2_3_tapcell.odb,pdn))
$(eval $(call flow_stage,3_place,$(FLOW_BUILD)/2_4_pdn.odb,place))

# Checks on the placed design
flow-check: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) FLOW_CHECK_DB=$< bash -o pipefail -c 'openroad -exit -no_init flow/scripts/flow_check.tcl 2>&1 | tee $(FLOW_BUILD)/logs/flow_check.log'

flow-check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) FLOW_CHECK_DB=$< bash -o pipefail -c 'openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan.log'

# Flip one lane macro in a copy of the placed design; the floorplan check must then fail
flow-check-floorplan-fault: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(FLOW_BUILD)/fault_flipped.odb \
	  openroad -exit -no_init flow/scripts/flip_macro.tcl > $(FLOW_BUILD)/logs/flip_macro.log 2>&1
	! $(FLOW_ENV) FLOW_CHECK_DB=$(FLOW_BUILD)/fault_flipped.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_fault.log 2>&1
	grep FAIL $(FLOW_BUILD)/logs/check_floorplan_fault.log

# Cut the die to its core on the east side in a copy of the placed design; the check must then fail
flow-check-floorplan-outline-fault: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) FLOW_CHECK_DB=$< FLOW_FAULT_DB=$(FLOW_BUILD)/fault_outline.odb \
	  openroad -exit -no_init flow/scripts/shrink_die.tcl > $(FLOW_BUILD)/logs/shrink_die.log 2>&1
	! $(FLOW_ENV) FLOW_CHECK_DB=$(FLOW_BUILD)/fault_outline.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_outline_fault.log 2>&1
	grep "FAIL die" $(FLOW_BUILD)/logs/check_floorplan_outline_fault.log

flow-clean:
	rm -rf $(FLOW_BUILD)/keys $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v

# Clock trees, routing and final views
FLOW_CTS_CLUSTER_SIZE ?= 8
FLOW_CTS_CLUSTER_DIAMETER ?= 60
FLOW_CTS_BUF_DISTANCE ?= 100
FLOW_HOLD_MARGIN ?= 0.1
# Clock of the registers that take memory read data behind a gate, after the memory's clock
# A memory's read takes 6.81 ns of the 8.138 ns period at the slow corner. With the registers'
# clock at the memory's, the input buffer's read path kept 0.12 ns on the first tree of release
# 1.1's database. The offset of 0.1 ns, reached in steps of about 0.09 ns, left it 0.30 ns there,
# above the 0.25 ns to which the ECO stage would repair it. The registers' own paths had 5.2 ns
# to spare and kept 4.5 ns.
FLOW_CTS_MEMORY_READ_SKEW ?= 0.1
# Extra hold margin at the memory inputs: between the flow's estimate and sign-off their slack fell
# by up to 0.14 ns (runs 013 to 020), so 0.1 + 0.08 leaves about 0.04 ns. An extra 0.15 ns put up
# to three delay cells (2.5 ns at the slow corner) on accumulate paths that also bind setup, which
# missed by 0.66 ns on sign-off's parasitics (run 022).
FLOW_MEMORY_HOLD_MARGIN ?= 0.08
FLOW_STAGE_SETUP_MARGIN ?= 0.4
FLOW_ECO_MEMORY_HOLD_MARGIN ?= 0.05
# Setup slack that hold repair leaves on a path, and more at the memory inputs
# No hold cell may sit on a path with less than 0.1 ns of setup slack at sign-off. Global routing's
# estimate read a lane's accumulate path into its memory 0.84 ns better than sign-off, and its
# paths into the sum registers up to 0.41 ns better, which the general margin does not cover
# (run 026). The ECO stage repairs on sign-off's own parasitics, with 0.05 ns for its routing.
FLOW_HOLD_SETUP_MARGIN ?= 0.3
FLOW_MEMORY_LOOP_MARGIN ?= 0.7
FLOW_ECO_HOLD_SETUP_MARGIN ?= 0.15
# Setup slack that every path group keeps at sign-off, and the ECO stage's setup margin on
# sign-off's parasitics, with 0.05 ns for its routing
FLOW_ECO_LEAST_SETUP ?= 0.1
FLOW_ECO_SETUP_MARGIN ?= 0.15
# Largest slew at the loads of the reset trees, on the estimates
FLOW_RESET_MAX_SLEW ?= 0.4
FLOW_ROUTE_SETUP_MARGIN ?= 0.2
FLOW_SLEW_MARGIN ?= 40
FLOW_CAP_MARGIN ?= 25
FLOW_ROUTE_THREADS ?= 8
FLOW_ROUTE_ITERATIONS ?= 64
# Spare cells for metal-only changes, about 1% of the placed cells, in a group beside each unit
FLOW_SPARE_PERCENT ?= 1
FLOW_SPARE_UNITS ?= u_lane* u_cordic u_sequencer u_regs
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

FLOW_STAGE_VARS += FLOW_CTS_CLUSTER_SIZE FLOW_CTS_CLUSTER_DIAMETER FLOW_CTS_BUF_DISTANCE FLOW_CTS_MEMORY_READ_SKEW FLOW_HOLD_MARGIN FLOW_MEMORY_HOLD_MARGIN FLOW_STAGE_SETUP_MARGIN \
  FLOW_ROUTE_SETUP_MARGIN FLOW_SLEW_MARGIN FLOW_CAP_MARGIN FLOW_ECO_MEMORY_HOLD_MARGIN \
  FLOW_ROUTE_THREADS FLOW_ROUTE_ITERATIONS FLOW_HOLD_SETUP_MARGIN FLOW_MEMORY_LOOP_MARGIN FLOW_ECO_HOLD_SETUP_MARGIN FLOW_RESET_MAX_SLEW FLOW_SPARE_PERCENT FLOW_SPARE_UNITS FLOW_ECO_LEAST_SETUP FLOW_ECO_SETUP_MARGIN

FLOW_KEY_3_1_spares := $(call flow_key,flow/scripts/load.tcl flow/scripts/spares.tcl,$(FLOW_KEY_3_place) \
  $(FLOW_SPARE_PERCENT) $(FLOW_SPARE_UNITS))
FLOW_KEY_3_2_scan_stitch := $(call flow_key,flow/scripts/load.tcl flow/scripts/repair.tcl flow/scripts/scan_stitch.tcl,$(FLOW_KEY_3_1_spares))
FLOW_KEY_4_cts := $(call flow_key,flow/scripts/load.tcl flow/scripts/repair.tcl flow/scripts/cts.tcl constraints/rcs_top.sdc,$(FLOW_KEY_3_2_scan_stitch) \
  $(FLOW_CTS_CLUSTER_SIZE) $(FLOW_CTS_CLUSTER_DIAMETER) $(FLOW_CTS_BUF_DISTANCE) $(FLOW_CTS_MEMORY_READ_SKEW) $(FLOW_ROUTE_SETUP_MARGIN) $(FLOW_HOLD_MARGIN) \
  $(FLOW_MEMORY_HOLD_MARGIN) $(FLOW_STAGE_SETUP_MARGIN) \
  $(FLOW_SLEW_MARGIN) $(FLOW_CAP_MARGIN) $(FLOW_HOLD_SETUP_MARGIN) $(FLOW_MEMORY_LOOP_MARGIN) $(FLOW_RESET_MAX_SLEW))
FLOW_KEY_5_1_global_route := $(call flow_key,flow/scripts/load.tcl flow/scripts/repair.tcl flow/scripts/global_route.tcl,$(FLOW_KEY_4_cts) \
  $(FLOW_MAX_ROUTING_LAYER) $(FLOW_ROUTE_SETUP_MARGIN) $(FLOW_HOLD_MARGIN) $(FLOW_MEMORY_HOLD_MARGIN) $(FLOW_STAGE_SETUP_MARGIN) $(FLOW_SLEW_MARGIN) \
  $(FLOW_CAP_MARGIN) $(FLOW_HOLD_SETUP_MARGIN) $(FLOW_MEMORY_LOOP_MARGIN) $(FLOW_RESET_MAX_SLEW))
FLOW_KEY_5_route := $(call flow_key,flow/scripts/load.tcl flow/scripts/detail_route.tcl,$(FLOW_KEY_5_1_global_route) \
  $(FLOW_ROUTE_THREADS) $(FLOW_ROUTE_ITERATIONS))
FLOW_KEY_final := $(call flow_key,flow/scripts/load.tcl flow/scripts/final.tcl,$(FLOW_KEY_5_route))
FLOW_KEY_eco := $(call flow_key,flow/scripts/load.tcl flow/scripts/repair.tcl flow/scripts/eco.tcl,$(FLOW_KEY_final) \
  $(FLOW_ECO_MEMORY_HOLD_MARGIN) $(FLOW_ECO_HOLD_SETUP_MARGIN) $(FLOW_HOLD_MARGIN) \
  $(FLOW_RESET_MAX_SLEW) $(FLOW_ECO_LEAST_SETUP) $(FLOW_ECO_SETUP_MARGIN))

.PHONY: flow-spares flow-scan-stitch flow-cts flow-global-route flow-route flow-final flow-gds flow-eco flow-signoff
flow-spares: $(FLOW_BUILD)/3_1_spares.odb
flow-scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-global-route: $(FLOW_BUILD)/5_1_global_route.odb
flow-route: $(FLOW_BUILD)/5_route.odb
flow-final: $(FLOW_BUILD)/final.odb
flow-gds: $(FLOW_BUILD)/final.gds
flow-eco: $(FLOW_BUILD)/eco.odb

$(eval $(call flow_stage,3_1_spares,$(FLOW_BUILD)/3_place.odb,spares))
$(eval $(call flow_stage,3_2_scan_stitch,$(FLOW_BUILD)/3_1_spares.odb,scan_stitch))
$(eval $(call flow_stage,4_cts,$(FLOW_BUILD)/3_2_scan_stitch.odb,cts))
$(eval $(call flow_stage,5_1_global_route,$(FLOW_BUILD)/4_cts.odb,global_route))
$(eval $(call flow_stage,5_route,$(FLOW_BUILD)/5_1_global_route.odb,detail_route))
$(eval $(call flow_stage,final,$(FLOW_BUILD)/5_route.odb,final))

# The ECO stage repairs the routed design on sign-off's own parasitics of final.odb, where a setup
# or hold violation is left
FLOW_ECO_SPEF_DIR = build/signoff/eco_parasitics/parasitics
$(FLOW_BUILD)/eco_parasitics.done: $(FLOW_BUILD)/final.odb
	signoff run signoff/rcs_top.toml --only parasitics -D stage=final --out build/signoff/eco_parasitics \
	  -j $(FLOW_THREADS) 2>&1 | tee $(FLOW_BUILD)/logs/eco_parasitics.log
	ls $(FLOW_ECO_SPEF_DIR)/slow*.spef $(FLOW_ECO_SPEF_DIR)/fast*.spef
	touch $@
# Compare the routed slack of the flow with sign-off's on the same database
.PHONY: flow-compare-slack
flow-compare-slack: $(FLOW_BUILD)/eco_parasitics.done
	scripts/compare_slack.py $(FLOW_BUILD)/reports/final_endpoints.rpt \
	  build/signoff/eco_parasitics/timing/func/slow_1p08V_125C/sta.tsv

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/keys/eco.key $(FLOW_BUILD)/eco_parasitics.done | $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: stage eco"
	rm -f $(FLOW_BUILD)/logs/eco_attempt_*.log
	for attempt in 1 2 3 4; do \
	  $(FLOW_ENV) FLOW_ECO_SPEF_DIR=$(FLOW_ECO_SPEF_DIR) bash -o pipefail -c \
	    "openroad -exit -no_init flow/scripts/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_attempt_$$attempt.log"; \
	  status=$$?; \
	  cp $(FLOW_BUILD)/logs/eco_attempt_$$attempt.log $(FLOW_BUILD)/logs/eco.log; \
	  test $$status -eq 3 || exit $$status; \
	done; \
	echo "flow: eco routing found pins without access in four attempts"; exit 1

# Stream the layout with the kit's cell and memory GDS
# KLayout finds the LEFs named in its technology file relative to the DEF's folder, so the file is
# written beside the DEF. The database streamed and judged is the ECO stage's, which repairs the
# routed design on sign-off's parasitics where anything is left and is otherwise a copy of it.
# FLOW_FINAL=final streams and judges the routed database directly.
FLOW_FINAL ?= eco
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/$(FLOW_FINAL).odb
	@mkdir -p $(FLOW_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(abspath $(FLOW_BUILD)) \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(FLOW_SRAM_DIR)/lef/$(FLOW_SRAM).lef --map-files $(FLOW_PLATFORM)/sg13g2.map
	klayout -zz -rd design_name=rcs_top -rd in_def=$(FLOW_BUILD)/$(FLOW_FINAL).def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_SRAM_DIR)/gds/$(FLOW_SRAM).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/final_gds.log

# Feed points of the supplies for sign-off's IR drop check, from the database streamed to GDS
# The committed signoff/rcs_top.power.toml must equal what the routed database gives.
.PHONY: flow-power-sources
flow-power-sources: $(FLOW_BUILD)/$(FLOW_FINAL).odb
	$(FLOW_ENV) FLOW_FINAL=$(FLOW_FINAL) FLOW_POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	  openroad -exit -no_init flow/scripts/power_sources.tcl > $(FLOW_BUILD)/logs/power_sources.log 2>&1 \
	  || (tail -5 $(FLOW_BUILD)/logs/power_sources.log; exit 1)
	@cmp -s $(FLOW_BUILD)/power_sources.toml signoff/rcs_top.power.toml || \
	  (echo "flow: signoff/rcs_top.power.toml differs from $(FLOW_BUILD)/power_sources.toml"; exit 1)

# Sign-off at the modem's rate, on the database judged
# The run judges the power goals of its configuration, and also the goals on the bench and the die
# that the included limits set, so it needs bench and placement beside power. The power split goes
# to the reports whatever the verdict, and the target fails if either step failed. It builds
# nothing, so it can judge a database copied into the build.
FLOW_MODEM_CHECKS = bench,placement,power,goals
.PHONY: flow-signoff-modem
flow-signoff-modem:
	set -o pipefail; status=0; \
	signoff run signoff/rcs_top_modem.toml -D stage=$(FLOW_FINAL) --only $(FLOW_MODEM_CHECKS) \
	  --out build/signoff/rcs_top_modem -j $(FLOW_THREADS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff_modem.log || status=1; \
	scripts/power_split.py build/signoff/rcs_top_modem 2>&1 | tee $(FLOW_BUILD)/reports/modem_power.rpt || status=1; \
	exit $$status

# Everything from the netlist to the GDS, the hand-off views, then the sign-off runs, the own checks of
# the layout, and the RTL runs and proofs that sign-off does not make
# The views are written before the sign-off run, which holds the committed ones to them ([[rebuilt]]),
# from parasitics extracted by sign-off's own rules. The own checks run whatever the verdict, and the
# target fails if a sign-off run, the views or an own check failed.
FLOW_HANDOFF_SPEF = build/signoff/handoff_parasitics/parasitics
flow-signoff: $(FLOW_BUILD)/final.gds flow-power-sources
	set -o pipefail; status=0; \
	$(MAKE) handoff-parasitics && $(MAKE) handoff-views HANDOFF_SPEF=$(FLOW_HANDOFF_SPEF) || status=1; \
	signoff run signoff/rcs_top.toml -D stage=$(FLOW_FINAL) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(FLOW_BUILD)/logs/signoff.log || status=1; \
	$(MAKE) flow-signoff-modem || status=1; \
	$(MAKE) handoff check-views HANDOFF_SPEF=$(FLOW_HANDOFF_SPEF) || status=1; \
	$(MAKE) -k checks DB=$(FLOW_BUILD)/$(FLOW_FINAL).odb SPEF=build/signoff/rcs_top/parasitics/slow_1p08V_125C.spef \
	  || status=1; \
	$(MAKE) flow-compare-slack || status=1; \
	$(MAKE) -k reset-phase random-start prove-gold-phase prove-clock-gates prove-previous-sequencer prove-previous-release prove-copies || status=1; \
	$(MAKE) reset-phase-netlist DB=$(FLOW_BUILD)/$(FLOW_FINAL).odb || status=1; \
	exit $$status
