# Release 1.1 reset synchronizer ECO

RESET_ECO_DIR := $(BUILD_DIR)/reset_eco
RESET_ECO_DB := $(RESET_ECO_DIR)/$(DESIGN).odb
RESET_ECO_GDS := $(RESET_ECO_DIR)/$(DESIGN).gds
RESET_ECO_CHECKED := $(RESET_ECO_DIR)/checked.txt

.PHONY: reset-eco reset-eco-check views-reset-eco
# Keep the ECO database when its extraction or a later step fails.
.PRECIOUS: $(RESET_ECO_DB)

reset-eco: $(RESET_ECO_CHECKED) $(RESET_ECO_GDS)

# The stage on the final database in three sessions, then its extraction:
# the delay cells placed and the clears reconnected on the release
# database (placed.def); the changed nets routed in a scratch session from
# that DEF with every other net held as special wires (routed.def); the
# routed nets spliced into the placed DEF, and the database read from it.
$(RESET_ECO_DB): $(FINAL_DB) flow/reset_eco.tcl flow/reset_eco_cells.tcl flow/reset_eco_route.tcl \
    flow/reset_eco_splice.py flow/reset_eco_load.tcl flow/extract.tcl $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,reset_eco,flow/reset_eco.tcl)
	$(OPENROAD) -no_init -no_splash -exit flow/reset_eco_route.tcl 2>&1 | tee $(RESET_ECO_DIR)/route.log
	python3 flow/reset_eco_splice.py $(RESET_ECO_DIR)/placed.def $(RESET_ECO_DIR)/routed.def \
	  $(RESET_ECO_DIR)/changed_nets.txt $(RESET_ECO_DIR)/spliced.def
	$(OPENROAD) -no_init -no_splash -exit flow/reset_eco_load.tcl 2>&1 | tee $(RESET_ECO_DIR)/load.log
	EXTRACT_STAGE=reset_eco $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(RESET_ECO_DIR)/extract.log

# Check each mode in a session of its own, since a second SDC can't be read
# over the first. Both run, and the record is written only when both pass.
$(RESET_ECO_CHECKED): $(RESET_ECO_DB) flow/reset_eco_check.tcl constraints/$(DESIGN)_shift.sdc
	@failed=0; \
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_check.tcl 2>&1 | \
	    tee $(RESET_ECO_DIR)/check_$$mode.log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-eco: the check failed in at least one mode"; exit 1; fi
	cat $(RESET_ECO_DIR)/reset_check_func.txt $(RESET_ECO_DIR)/reset_check_shift.txt > $@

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
