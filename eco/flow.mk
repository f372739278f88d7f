# Reset synchronizer ECO

RESET_ECO_DIR := $(BUILD_DIR)/reset_eco
RESET_ECO_DB := $(RESET_ECO_DIR)/$(DESIGN).odb
RESET_ECO_GDS := $(RESET_ECO_DIR)/$(DESIGN).gds
RESET_ECO_CHECKED := $(RESET_ECO_DIR)/checked.txt
RESET_ECO_PICTURE := $(RESET_ECO_DIR)/$(DESIGN).png

RESET_ECO_SCRIPTS := flow/reset_eco.tcl flow/reset_eco_cells.tcl flow/reset_eco_route.tcl \
  flow/reset_eco_splice.py flow/reset_eco_load.tcl flow/extract.tcl $(FLOW_FILES) $(CONSTRAINTS)

.PHONY: reset-eco reset-eco-check views-reset-eco picture-reset-eco reset-eco-structure-fail
# Keep the ECO database when its extraction or a later step fails.
.PRECIOUS: $(RESET_ECO_DB)

reset-eco: $(RESET_ECO_CHECKED) $(RESET_ECO_GDS)

# The stage on the final database in three sessions, then its extraction:
# the new cells placed and the clears reconnected on the release database
# (placed.def); the changed nets routed in a scratch session from that DEF
# with every other net held as special wires (routed.def), in up to five
# attempts, each freeing the held nets that the last one's violations
# touched; the routed nets spliced into the placed DEF, and the database
# read from it.
# $(1): the stage's folder
define reset_eco_database
	$(call run_openroad,$(1),flow/reset_eco.tcl)
	@rm -f $(BUILD_DIR)/$(1)/blocking_nets.txt; \
	for attempt in 1 2 3 4 5; do \
	  $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_route.tcl 2>&1 | tee $(BUILD_DIR)/$(1)/route_$$attempt.log; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): routing failed after $$attempt attempts (status $$status)"; exit 1; fi
	python3 flow/reset_eco_splice.py $(BUILD_DIR)/$(1)/placed.def $(BUILD_DIR)/$(1)/routed.def \
	  $(BUILD_DIR)/$(1)/routed_nets.txt $(BUILD_DIR)/$(1)/spliced.def
	$(OPENROAD) -no_init -no_splash -exit flow/reset_eco_load.tcl 2>&1 | tee $(BUILD_DIR)/$(1)/load.log
	EXTRACT_STAGE=$(1) $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/$(1)/extract.log
endef

# Check each mode in a session of its own, since a second SDC can't be read
# over the first. Both run, and the record is written only when both pass.
define reset_eco_check
	@failed=0; \
	for mode in func shift; do \
	  CHECK_STAGE=$(1) CHECK_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_check.tcl 2>&1 | \
	    tee $(BUILD_DIR)/$(1)/check_$$mode.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): the check failed in at least one mode"; exit 1; fi
	cat $(BUILD_DIR)/$(1)/reset_check_func.txt $(BUILD_DIR)/$(1)/reset_check_shift.txt > $@
endef

$(RESET_ECO_DB): export RESET_ECO_STAGE := reset_eco
$(RESET_ECO_DB): $(FINAL_DB) $(RESET_ECO_SCRIPTS)
	$(call reset_eco_database,reset_eco)

$(RESET_ECO_CHECKED): $(RESET_ECO_DB) flow/reset_eco_check.tcl constraints/$(DESIGN)_shift.sdc
	$(call reset_eco_check,reset_eco)

$(RESET_ECO_GDS): $(RESET_ECO_DB) flow/stream.py
	@echo "== stream reset_eco"
	@start=$$(date +%s); \
	klayout -zz -rd build_dir=$(BUILD_DIR) -rd design=$(DESIGN) -rd stage=reset_eco -r flow/stream.py 2>&1 | tee $(RESET_ECO_DIR)/stream.log && \
	echo "stream $$(( $$(date +%s) - start )) s" | tee -a $(RESET_ECO_DIR)/runtime.txt

# the project's clock tree and reset check on the ECO database
reset-eco-check: $(RESET_ECO_DB)
	CHECK_DB=$(RESET_ECO_DB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

# the hand-off views of the ECO's database, in reset_eco/views, and their check
views-reset-eco: $(RESET_ECO_GDS)
	$(MAKE) --no-print-directory write-views check-views VIEW_STAGE=reset_eco VIEWS_DIR=$(RESET_ECO_DIR)/views

# a picture of the ECO's GDS, the released database
picture-reset-eco: $(RESET_ECO_PICTURE)

$(RESET_ECO_PICTURE): $(RESET_ECO_GDS) scripts/layout_picture.py
	klayout -zz -rd gds=$(RESET_ECO_GDS) -rd picture=$@ -r scripts/layout_picture.py

# Run the stage's check on a copy of the ECO database whose core
# synchronizer has its second stage cleared from rst_n again
# (scripts/break_reset_eco.tcl); it must fail on a structure item.
RESET_ECO_BROKEN_DIR := $(BUILD_DIR)/reset_eco_broken
reset-eco-structure-fail: $(RESET_ECO_CHECKED)
	rm -rf $(RESET_ECO_BROKEN_DIR)
	@mkdir -p $(RESET_ECO_BROKEN_DIR)
	cp $(RESET_ECO_DIR)/ss.spef $(RESET_ECO_DIR)/ff.spef $(RESET_ECO_DIR)/drc.rpt $(RESET_ECO_BROKEN_DIR)/
	BREAK_SOURCE=$(RESET_ECO_DB) BREAK_TARGET=$(RESET_ECO_BROKEN_DIR)/$(DESIGN).odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/break_reset_eco.tcl
	@if CHECK_STAGE=reset_eco_broken CHECK_MODE=func $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_check.tcl 2>&1 | \
	    tee $(RESET_ECO_BROKEN_DIR)/check_func.log; then \
	  echo "reset-eco-structure-fail: the check passed the broken copy"; exit 1; \
	fi
	@grep -q '^FAIL  structure' $(RESET_ECO_BROKEN_DIR)/check_func.log || \
	  { echo "reset-eco-structure-fail: the broken copy failed, but not on a structure item"; exit 1; }
	@echo "reset-eco-structure-fail: the structure items failed on the broken copy as they must"
