# rcs_top hand-off views

# The routed database that sign-off judged, its parasitics and its report
# The GDS is always final.gds beside the database, streamed from the ECO database with FLOW_FINAL=eco.
HANDOFF_DB ?= $(FLOW_BUILD)/$(FLOW_FINAL).odb
HANDOFF_SPEF ?= build/signoff/rcs_top/parasitics
HANDOFF_REPORT ?= build/signoff/rcs_top/report.json
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))final.gds
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
HANDOFF_TEST_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_SDC := rcs_top rcs_top_shift rcs_top_capture rcs_top_test
HANDOFF_WORK = $(HANDOFF_DIR)_work
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

handoff_lib = $(HANDOFF_DIR)/lib/rcs_top_$(1)$(if $(filter func,$(2)),,_$(2))$(3).lib
handoff_pair = $(call handoff_lib,$(1),$(2)) $(call handoff_lib,$(1),$(2),_min)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_pair,$(corner),func)) \
  $(foreach corner,$(HANDOFF_TEST_CORNERS),$(foreach mode,shift capture,$(call handoff_pair,$(corner),$(mode))))
HANDOFF_VIEWS = $(HANDOFF_DIR)/rcs_top.gds $(HANDOFF_DIR)/rcs_top.lef $(HANDOFF_DIR)/verilog/rcs_top.v $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/spef/rcs_top_max.spef $(HANDOFF_DIR)/spef/rcs_top_min.spef \
  $(foreach name,$(HANDOFF_SDC),$(HANDOFF_DIR)/sdc/$(name).sdc) \
  $(HANDOFF_DIR)/pins.rst $(HANDOFF_DIR)/gates.rst $(HANDOFF_DIR)/reports/insertion.rpt \
  $(HANDOFF_DIR)/reports/stage_balance.rpt $(HANDOFF_DIR)/reports/fanout.rpt

.PHONY: handoff handoff-views handoff-summary handoff-parasitics handoff-copy-views check-views check-views-fault

# Every view, report and the sign-off summary, with a checksum list
handoff: handoff-views handoff-summary
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR) from $(HANDOFF_DB)"

handoff-views: $(HANDOFF_VIEWS)

handoff-summary: $(HANDOFF_DIR)/reports/signoff.txt

# Replace the committed views and the integration notes' pin and strap tables by the ones just built
HANDOFF_COMMITTED = rcs_top.lef $(foreach corner,$(HANDOFF_CORNERS),lib/rcs_top_$(corner).lib)
handoff-copy-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(HANDOFF_DIR)/pins.rst $(HANDOFF_DIR)/power.rst \
  $(HANDOFF_DIR)/gates.rst
	@mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/
	cp $(HANDOFF_DIR)/pins.rst doc/integration_pins.rst
	cp $(HANDOFF_DIR)/power.rst doc/integration_power.rst
	cp $(HANDOFF_DIR)/gates.rst doc/integration_gates.rst

# Refuse parasitics older than the database
# Sign-off writes them after the database. Before a sign-off run, make handoff-parasitics extracts
# them by sign-off's own rules, and its folder is then given as HANDOFF_SPEF.
$(HANDOFF_SPEF)/%.spef: $(HANDOFF_DB)
	@echo "handoff: $@ is missing or older than $(HANDOFF_DB), so run make handoff-parasitics first"
	@exit 1

handoff-parasitics:
	signoff run $(CONFIG) --only parasitics -D stage=$(FLOW_FINAL) --out build/signoff/handoff_parasitics \
	  -j $(HANDOFF_THREADS)
	@echo "handoff: give HANDOFF_SPEF=build/signoff/handoff_parasitics/parasitics"

# Layout and abstract
$(HANDOFF_DIR)/rcs_top.gds: $(HANDOFF_GDS) $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/rcs_top.lef $(HANDOFF_DIR)/verilog/rcs_top.v $(HANDOFF_DIR)/verilog/rcs_top_pg.v &: $(HANDOFF_DB) \
  scripts/handoff/abstract.tcl scripts/handoff/common.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	@grep '^handoff:' $(HANDOFF_WORK)/abstract.log

# SDC of each mode, as delivered and as the models are written
# The models are written without drivers, derating and output loads. A chip reads each port's
# driver and load from its own netlist, write_timing_model sets derating aside, and a load in the
# SDC would reach the output arcs twice, because the timer keeps the reduced net models that the
# SDC's clock arrival query built.
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	{ echo "# Copy of $< for the timing models, without set_driving_cell, set_timing_derate and set_load"; \
	  sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_timing_derate/d' \
	    -e '/^[[:space:]]*set_load/d' $<; } > $@
	! grep -q '^[^#]*\(set_driving_cell\|set_timing_derate\|set_load\)' $@

# Timing models, one corner and mode in each session
# With several corners loaded, a fast view gets slow delays.
define handoff_model
$(call handoff_pair,$(1),$(2)) &: $(HANDOFF_DB) $(HANDOFF_SPEF)/$(1).spef \
  $(foreach name,$(HANDOFF_SDC),$(HANDOFF_WORK)/sdc/$(name).sdc) scripts/handoff/timing_model.tcl scripts/handoff/common.tcl
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_OUT=$(call handoff_lib,$(1),$(2)) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/sdc/rcs_top$(if $(filter func,$(2)),,_$(2)).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1)
	@grep '^handoff:' $(HANDOFF_WORK)/model_$(1)_$(2).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner),func)))
$(foreach corner,$(HANDOFF_TEST_CORNERS),$(foreach mode,shift capture,$(eval $(call handoff_model,$(corner),$(mode)))))

# Parasitics of the max and min RC corners
$(HANDOFF_DIR)/spef/rcs_top_max.spef: $(HANDOFF_SPEF)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/rcs_top_min.spef: $(HANDOFF_SPEF)/fast_1p32V_m40C.spef
	@mkdir -p $(@D)
	cp $< $@

# Pin table and supply straps for the integration notes
$(HANDOFF_DIR)/pins.rst $(HANDOFF_DIR)/power.rst &: $(HANDOFF_DB) scripts/handoff/pins.tcl scripts/handoff/common.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/pins.tcl > $(HANDOFF_WORK)/pins.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/pins.log; exit 1)
	@grep '^handoff:' $(HANDOFF_WORK)/pins.log

# Clock insertion delay at the registers, one corner in each session
$(HANDOFF_WORK)/insertion_%.txt: $(HANDOFF_DB) $(HANDOFF_SPEF)/%.spef $(HANDOFF_WORK)/sdc/rcs_top.sdc \
  scripts/handoff/insertion.tcl scripts/handoff/common.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/sdc/rcs_top.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/insertion.tcl > $(HANDOFF_WORK)/insertion_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/insertion_$*.log; exit 1)
	@grep '^insertion:' $(HANDOFF_WORK)/insertion_$*.log

# Clock gates, their places and the latency below them, at the slow corner
$(HANDOFF_DIR)/gates.rst: $(HANDOFF_DB) $(HANDOFF_SPEF)/slow_1p08V_125C.spef $(HANDOFF_WORK)/sdc/rcs_top.sdc \
  scripts/handoff/gates.tcl scripts/handoff/common.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SDC=$(HANDOFF_WORK)/sdc/rcs_top.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/gates.tcl > $(HANDOFF_WORK)/gates.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/gates.log; exit 1)
	@grep -c '^gates:' $(HANDOFF_WORK)/gates.log

$(HANDOFF_DIR)/reports/insertion.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner).txt)
	@mkdir -p $(@D)
	{ echo "Clock insertion delay from the block's clock pin, rising edge, ns"; \
	  printf "%-16s %-9s %-9s %6s %8s %8s %8s\n" corner clock sinks count min mean max; \
	  cat $^; } > $@
	cat $@

# Own checks of the same database
# Each check writes its report under build/checks, and the copy is kept even when the check fails.
$(HANDOFF_DIR)/reports/stage_balance.rpt: $(HANDOFF_DB) $(HANDOFF_SPEF)/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	scripts/stage_balance.tcl $(HANDOFF_DB) $(HANDOFF_SPEF)/slow_1p08V_125C.spef; status=$$?; \
	  cp build/checks/stage_balance.rpt $@; exit $$status

$(HANDOFF_DIR)/reports/fanout.rpt: $(HANDOFF_DB)
	@mkdir -p $(@D)
	scripts/fanout.tcl $(HANDOFF_DB); status=$$?; cp build/checks/fanout.rpt $@; exit $$status

# Sign-off summary
$(HANDOFF_DIR)/reports/signoff.txt: $(HANDOFF_REPORT) scripts/handoff/summary.py
	@mkdir -p $(@D)
	cp $(HANDOFF_REPORT) $(HANDOFF_DIR)/reports/signoff.json
	python3 scripts/handoff/summary.py $(HANDOFF_REPORT) $@

# Views against flat timing and the database
check-views: $(HANDOFF_DIR)/rcs_top.lef $(HANDOFF_LIBS)
	scripts/check_views.tcl --db $(HANDOFF_DB) --spef $(HANDOFF_SPEF) --views $(HANDOFF_DIR)

# Plant an arc 50 ps off, then a pin moved 10 um, and require the check to find each
# A crash also prints FAIL, so the exit status and the finding are both required.
check-views-fault: $(HANDOFF_DIR)/rcs_top.lef $(HANDOFF_LIBS)
	@mkdir -p build/checks
	scripts/check_views.tcl --db $(HANDOFF_DB) --spef $(HANDOFF_SPEF) --views $(HANDOFF_DIR) \
	  --corners slow_1p08V_125C --modes func --fault arc > build/checks/views_fault_arc.log 2>&1; test $$? -eq 2
	grep 's_axis_tvalid setup' build/checks/views_fault_arc.log
	scripts/check_views.tcl --db $(HANDOFF_DB) --spef $(HANDOFF_SPEF) --views $(HANDOFF_DIR) \
	  --corners slow_1p08V_125C --modes func --fault pin > build/checks/views_fault_pin.log 2>&1; test $$? -eq 2
	grep 's_axis_tvalid shapes differ' build/checks/views_fault_pin.log
