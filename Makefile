# Regent-SOVA build

DESIGN := regent_sova
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# A trial window builds apart from the main run and stops after synthesis.
RELIABILITY_WINDOW ?=
ifeq ($(RELIABILITY_WINDOW),)
BUILD_DIR := build/$(DESIGN)
else
BUILD_DIR := build/$(DESIGN)_w$(RELIABILITY_WINDOW)
endif
export BUILD_DIR RELIABILITY_WINDOW

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

KIT_DIR := $(BUILD_DIR)/kit
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib $(KIT_DIR)/$(sram).lef)

FLOW_FILES := flow/settings.tcl flow/open.tcl
CONSTRAINTS := constraints/$(DESIGN)_func.sdc

SYNTH_NETLIST := $(BUILD_DIR)/synthesis/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/$(DESIGN).odb
POWER_DB := $(BUILD_DIR)/power/$(DESIGN).odb
SCAN_DB := $(BUILD_DIR)/scan/$(DESIGN).odb
GLOBAL_DB := $(BUILD_DIR)/global_place/$(DESIGN).odb
STITCH_DB := $(BUILD_DIR)/stitch/$(DESIGN).odb
PLACE_DB := $(BUILD_DIR)/place/$(DESIGN).odb
CTS_DB := $(BUILD_DIR)/cts/$(DESIGN).odb
CLOCK_DELAY_DB := $(BUILD_DIR)/clock_delay/$(DESIGN).odb
SCAN_CLOCK_DB := $(BUILD_DIR)/scan_clock/$(DESIGN).odb
GROUTE_DB := $(BUILD_DIR)/groute/$(DESIGN).odb
ROUTE_DB := $(BUILD_DIR)/route/$(DESIGN).odb
ANTENNA_DB := $(BUILD_DIR)/antenna/$(DESIGN).odb
ECO_DB := $(BUILD_DIR)/eco/$(DESIGN).odb
FINAL_DB := $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD_DIR)/final/$(DESIGN).gds
VIEWS_DIR := $(BUILD_DIR)/views
PICTURE := $(BUILD_DIR)/final/$(DESIGN).png
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

# run a stage, keep its log beside its checkpoint and time it
define run_openroad
	@mkdir -p $(BUILD_DIR)/$(1)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -exit $(2) 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/$(1)/runtime.txt
endef

.DELETE_ON_ERROR:
# A detailed route takes an hour or more: keep its checkpoint even when a
# later step of the stage fails.
.PRECIOUS: $(ROUTE_DB) $(ANTENNA_DB)

.PHONY: all kit synth synth-trials floorplan power scan global-place stitch place \
        cts clock-delay scan-clock global-route route antenna eco eco-fail finish views write-views check-views check-views-fail picture check-clock-tree signoff signoff-verdict-test \
        four-state four-state-fail scan-shift scan-shift-fail \
        check-floorplan check-floorplan-fail utilization ci-flow early ci clean

all: place

kit: $(KIT)

# run-time copies of the SRAM views, as flow/settings.tcl describes
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) flow/synth.tcl flow/settings.tcl | $(KIT)
	@mkdir -p $(@D)
	@echo "== synthesis"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(@D)/synthesis.log -c flow/synth.tcl && \
	echo "synthesis $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt

# Synthesize at the edges and the middle of the window's range and print the
# cell counts by unit side by side.
synth-trials:
	@for window in 12 16 24; do \
	  $(MAKE) --no-print-directory synth RELIABILITY_WINDOW=$$window || exit 1; \
	done
	@tclsh scripts/unit_table.tcl build/$(DESIGN)_w12 build/$(DESIGN)_w16 build/$(DESIGN)_w24 | tee build/$(DESIGN)_window_trials.txt

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,floorplan,flow/floorplan.tcl)

power: $(POWER_DB)

$(POWER_DB): $(FLOORPLAN_DB) flow/power.tcl $(FLOW_FILES)
	$(call run_openroad,power,flow/power.tcl)

scan: $(SCAN_DB)

$(SCAN_DB): $(POWER_DB) flow/scan_replace.tcl $(FLOW_FILES)
	$(call run_openroad,scan,flow/scan_replace.tcl)

global-place: $(GLOBAL_DB)

$(GLOBAL_DB): $(SCAN_DB) flow/global_place.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,global_place,flow/global_place.tcl)

stitch: $(STITCH_DB)

$(STITCH_DB): $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_FILES)
	$(call run_openroad,stitch,flow/scan_stitch.tcl)

place: $(PLACE_DB)

$(PLACE_DB): $(STITCH_DB) flow/detail_place.tcl flow/distribution.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,place,flow/detail_place.tcl)

cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) flow/clock_tree.tcl flow/distribution.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,cts,flow/clock_tree.tcl)

global-route: $(GROUTE_DB)

clock-delay: $(CLOCK_DELAY_DB)

$(CLOCK_DELAY_DB): $(CTS_DB) flow/clock_delay.tcl flow/distribution.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,clock_delay,flow/clock_delay.tcl)

scan-clock: $(SCAN_CLOCK_DB)

$(SCAN_CLOCK_DB): $(CLOCK_DELAY_DB) flow/scan_clock.tcl flow/distribution.tcl $(FLOW_FILES) $(CONSTRAINTS) constraints/$(DESIGN)_shift.sdc
	$(call run_openroad,scan_clock,flow/scan_clock.tcl)

$(GROUTE_DB): $(SCAN_CLOCK_DB) flow/global_route.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,groute,flow/global_route.tcl)

route: $(ROUTE_DB)

$(ROUTE_DB): $(GROUTE_DB) flow/detail_route.tcl $(FLOW_FILES)
	$(call run_openroad,route,flow/detail_route.tcl)

antenna: $(ANTENNA_DB)

$(ANTENNA_DB): $(ROUTE_DB) flow/antenna.tcl $(FLOW_FILES)
	$(call run_openroad,antenna,flow/antenna.tcl)

# Check a routed stage on its extracted parasitics in both modes. Both
# checks run, and the call fails if either finds a slew, capacitance,
# fanout, setup or hold violation.
define routed_checks
{ status=0; \
  for mode in func shift; do \
    CHECK_STAGE=$(1) CHECK_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/routed_check.tcl 2>&1 | \
      tee $(BUILD_DIR)/$(1)/check_$$mode.log || status=1; \
  done; \
  [ $$status -eq 0 ]; }
endef

# A stage whose own check fails keeps its database aside, so that no later
# stage starts from it.
define reject
{ mv $(1) $(dir $(1))rejected_$(notdir $(1)); echo "$(2): violations left, database kept as rejected_$(notdir $(1))"; exit 1; }
endef

eco: $(ECO_DB)

# The functional round repairs on the antenna stage's extraction, the shift
# round on the functional round's. Each further round starts from the last
# one's database, until both modes check clean, and the stage fails if
# violations are left after ECO_ROUNDS rounds.
ECO_ROUNDS ?= 3

$(ECO_DB): $(ANTENNA_DB) flow/eco.tcl flow/extract.tcl flow/routed_check.tcl $(FLOW_FILES) $(CONSTRAINTS) constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(BUILD_DIR)/eco
	EXTRACT_STAGE=antenna $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/antenna/extract.log
	@echo "== eco"
	@start=$$(date +%s); source=antenna; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "== eco round $$round of $(ECO_ROUNDS), from $$source"; \
	  ECO_SOURCE=$$source $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/eco_func_$$round.log || exit 1; \
	  EXTRACT_STAGE=eco $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/eco/extract.log || exit 1; \
	  ECO_MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/eco_shift_$$round.log || exit 1; \
	  EXTRACT_STAGE=eco $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/eco/extract.log || exit 1; \
	  if $(call routed_checks,eco); then \
	    echo "eco: both modes clean after round $$round"; \
	    echo "eco $$(( $$(date +%s) - start )) s, $$round rounds" | tee $(BUILD_DIR)/eco/runtime.txt; \
	    exit 0; \
	  fi; \
	  source=eco; \
	done; \
	$(call reject,$@,eco)

# Run the ECO stage with its repair off on a copy of its own database with
# one violation restored (scripts/break_routed.tcl); it must fail.
ECO_FAIL_DIR := $(BUILD_DIR)_eco_fail

eco-fail: $(ECO_DB)
	rm -rf $(ECO_FAIL_DIR)
	@mkdir -p $(ECO_FAIL_DIR)/antenna
	cp -r $(KIT_DIR) $(ECO_FAIL_DIR)/kit
	BREAK_SOURCE=$(ECO_DB) BREAK_TARGET=$(ECO_FAIL_DIR)/antenna/$(DESIGN).odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/break_routed.tcl
	@if $(MAKE) --no-print-directory eco BUILD_DIR=$(ECO_FAIL_DIR) ECO_REPAIR=0 ECO_ROUNDS=1 \
	    -o $(ECO_FAIL_DIR)/antenna/$(DESIGN).odb; then \
	  echo "eco-fail: the ECO passed a database with a restored violation"; exit 1; \
	else \
	  echo "eco-fail: the ECO failed on the restored violation as it must"; \
	fi

finish: $(FINAL_GDS)

$(FINAL_DB): $(ECO_DB) flow/finish.tcl flow/extract.tcl flow/routed_check.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,final,flow/finish.tcl)
	EXTRACT_STAGE=final $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/final/extract.log
	@$(call routed_checks,final) || $(call reject,$@,final)

$(FINAL_GDS): $(FINAL_DB) flow/stream.py
	@echo "== stream"
	@start=$$(date +%s); \
	klayout -zz -rd build_dir=$(BUILD_DIR) -rd design=$(DESIGN) -r flow/stream.py 2>&1 | tee $(BUILD_DIR)/final/stream.log && \
	echo "stream $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/final/runtime.txt

# Every view names the run and the commit that made it.
RUN_NAME ?= unnamed
VIEW_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git status --porcelain 2>/dev/null | grep -q . && echo -dirty)
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
# the stage whose database the views are written from
VIEW_STAGE ?= final
VIEW_ENV = RUN_NAME='$(RUN_NAME)' VIEW_COMMIT='$(VIEW_COMMIT)' VIEW_STAGE='$(VIEW_STAGE)'

# The views are written afresh, so that none is left from an older run. The
# constraints and the timing model take one session for each mode and
# corner, because with several corners loaded the fast model takes the slow
# clock-to-output.
views: $(FINAL_GDS)
	$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "== views of run $(RUN_NAME), commit $(VIEW_COMMIT)"
	$(VIEW_ENV) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/views.log
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/mode_sdc.tcl 2>&1 | \
	      tee $(VIEWS_DIR)/logs/sdc_$${mode}_$$corner.log || exit 1; \
	    $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit flow/timing_model.tcl 2>&1 | \
	      tee $(VIEWS_DIR)/logs/timing_model_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

# Read each hand-off SDC back in a session of its own with the netlist and
# the kit's Liberty. Every run is made, and the target fails if one failed.
check-views:
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.sdc CHECK_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
	      $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed

# Run the check on a copy of one SDC that sources the sign-off helper; it
# must fail.
check-views-fail:
	@mkdir -p $(BUILD_DIR)/checks/views
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS_DIR)/$(DESIGN)_func_ss.sdc; } > $(BUILD_DIR)/checks/views/broken.sdc
	@if CHECK_SDC=$(BUILD_DIR)/checks/views/broken.sdc CHECK_CORNER=ss \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl; then \
	  echo "check-views-fail: the broken copy passed"; exit 1; \
	else \
	  echo "check-views-fail: the broken copy failed as it must"; \
	fi

picture: $(PICTURE)

$(PICTURE): $(FINAL_GDS) scripts/layout_picture.py
	klayout -zz -rd gds=$(FINAL_GDS) -rd picture=$@ -r scripts/layout_picture.py

check-clock-tree: $(CTS_DB)
	CHECK_DB=$(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(CTS_DB)) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

# Run one step of make signoff: its output is shown and kept in
# $(SIGNOFF_STEPS)/NAME.log, and its exit status in NAME.rc, which
# scripts/signoff_verdict.py reads.
SIGNOFF_STEPS := $(BUILD_DIR)/signoff_steps
define signoff_step
step() { name=$$1; shift; echo "== step $$name"; "$$@" 2>&1 | tee $(SIGNOFF_STEPS)/$$name.log; echo $$? > $(SIGNOFF_STEPS)/$$name.rc; }
endef

# The whole flow, the sign-off command and the project's own checks on the
# final database. Every step runs, the last lines give the verdict, and the
# exit status follows it (scripts/signoff_verdict.py).
signoff: $(FINAL_GDS)
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS); \
	$(signoff_step); \
	step release.views $(MAKE) --no-print-directory views check-views picture; \
	step release.signoff $(SIGNOFF) run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT); \
	step release.clock_tree env CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl; \
	step release.floorplan env CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl; \
	step release.utilization env CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl; \
	step release.four_state $(MAKE) --no-print-directory four-state; \
	step release.scan_shift $(MAKE) --no-print-directory scan-shift CHECK_DB=$(FINAL_DB); \
	python3 scripts/signoff_verdict.py $(SIGNOFF_STEPS)

# The verdict script on made-up step folders: one that must pass, and one
# for each way in which it must fail
signoff-verdict-test:
	python3 tests/signoff_verdict/test_signoff_verdict.py $(BUILD_DIR)/checks/signoff_verdict

# The checks take the latest placed checkpoint.
CHECK_DB ?= $(if $(wildcard $(PLACE_DB)),$(PLACE_DB),$(STITCH_DB))

check-floorplan: $(STITCH_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

utilization: $(STITCH_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl

# Run the check on a copy with one macro turned a quarter, a tap in the
# keep-out and one chain crossing into another domain; it must fail.
check-floorplan-fail: $(STITCH_DB)
	CHECK_DB=$(STITCH_DB) $(OPENROAD) -no_init -no_splash -exit scripts/break_floorplan.tcl
	@if CHECK_DB=$(BUILD_DIR)/broken/$(DESIGN).odb \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fail: the altered copy passed"; exit 1; \
	else \
	  echo "check-floorplan-fail: the altered copy failed as it must"; \
	fi

ci-flow: $(STITCH_DB)
	CHECK_DB=$(STITCH_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early: $(STITCH_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(CHECK_DB)

ci:
	bash scripts/ci.sh

# own checks
four-state:
	python3 scripts/four_state.py --work $(BUILD_DIR)/checks/four_state

four-state-fail:
	@if python3 scripts/four_state.py --broken --work $(BUILD_DIR)/checks/four_state; then \
	  echo "four-state-fail: the broken copy passed"; exit 1; \
	else echo "four-state-fail: the broken copy failed as it must"; fi

SCAN_SHIFT_WORK ?= $(BUILD_DIR)/checks/scan_shift

scan-shift: $(STITCH_DB)
	python3 scripts/scan_shift.py --db $(CHECK_DB) --work $(SCAN_SHIFT_WORK)

scan-shift-fail: $(STITCH_DB)
	@if python3 scripts/scan_shift.py --db $(CHECK_DB) --broken --work $(SCAN_SHIFT_WORK); then \
	  echo "scan-shift-fail: the broken copy passed"; exit 1; \
	else echo "scan-shift-fail: the broken copy failed as it must"; fi

clean:
	rm -rf build/$(DESIGN) build/$(DESIGN)_w*

# picture of the placed design
PLACEMENT_PICTURE := $(BUILD_DIR)/place/layout.png

placement-picture: $(PLACE_DB) scripts/placement_picture.py
	echo "read_db $(PLACE_DB)" > $(BUILD_DIR)/place/write_def.tcl
	echo "write_def $(BUILD_DIR)/place/$(DESIGN).def" >> $(BUILD_DIR)/place/write_def.tcl
	$(OPENROAD) -no_init -no_splash -exit $(BUILD_DIR)/place/write_def.tcl
	klayout -zz -rd def_file=$(BUILD_DIR)/place/$(DESIGN).def -rd kit=$(KIT_DIR) -rd picture=$(PLACEMENT_PICTURE) -r scripts/placement_picture.py
