# Reset synchronizer ECO
#
# Two structures, each in a folder of its own beside the release's final
# database: release 1.1's delay_cell structure in reset_eco, which is
# released, and the single_load structure tried for release 1.1.1 in
# reset_eco_trial, which the sign-off command's crossings check rejects
# and which is placed and judged, unrouted, for the record only.

RESET_ECO_DIR := $(BUILD_DIR)/reset_eco
RESET_ECO_DB := $(RESET_ECO_DIR)/$(DESIGN).odb
RESET_ECO_GDS := $(RESET_ECO_DIR)/$(DESIGN).gds
RESET_ECO_CHECKED := $(RESET_ECO_DIR)/checked.txt
RESET_ECO_PICTURE := $(RESET_ECO_DIR)/$(DESIGN).png

RESET_ECO_TRIAL_DIR := $(BUILD_DIR)/reset_eco_trial
RESET_ECO_TRIAL_DB := $(RESET_ECO_TRIAL_DIR)/$(DESIGN).odb
RESET_ECO_TRIAL_CHECKED := $(RESET_ECO_TRIAL_DIR)/checked.txt
RESET_ECO_TRIAL_CROSSINGS := $(RESET_ECO_TRIAL_DIR)/crossings.txt

RESET_ECO_SCRIPTS := flow/reset_eco.tcl flow/reset_eco_cells.tcl flow/reset_eco_route.tcl \
  flow/reset_eco_splice.py flow/reset_eco_load.tcl flow/extract.tcl $(FLOW_FILES) $(CONSTRAINTS)

.PHONY: reset-eco reset-eco-check views-reset-eco picture-reset-eco reset-eco-trial reset-eco-trial-check \
  reset-eco-trial-crossings reset-eco-structure-fail
# Keep the ECO databases when their extraction or a later step fails.
.PRECIOUS: $(RESET_ECO_DB) $(RESET_ECO_TRIAL_DB)

reset-eco: $(RESET_ECO_CHECKED) $(RESET_ECO_GDS)

# The stage on the final database in three sessions, then its extraction:
# the new cells placed and the clears reconnected on the release database
# (placed.def); the changed nets routed in a scratch session from that DEF
# with every other net held as special wires (routed.def); the routed nets
# spliced into the placed DEF, and the database read from it.
# $(1): the stage's folder, $(2): the structure
define reset_eco_database
	$(call run_openroad,$(1),flow/reset_eco.tcl)
	$(OPENROAD) -no_init -no_splash -exit flow/reset_eco_route.tcl 2>&1 | tee $(BUILD_DIR)/$(1)/route.log
	python3 flow/reset_eco_splice.py $(BUILD_DIR)/$(1)/placed.def $(BUILD_DIR)/$(1)/routed.def \
	  $(BUILD_DIR)/$(1)/changed_nets.txt $(BUILD_DIR)/$(1)/spliced.def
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
$(RESET_ECO_DB): export RESET_ECO_STRUCTURE := delay_cell
$(RESET_ECO_DB): $(FINAL_DB) $(RESET_ECO_SCRIPTS)
	$(call reset_eco_database,reset_eco,delay_cell)

$(RESET_ECO_CHECKED): export RESET_ECO_STRUCTURE := delay_cell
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

# The single-load structure, judged before any routing as its record
# needs: the placement session on the release's final database, its
# placed DEF read into a database with the changed nets unrouted, the
# stage's check in both modes with placement estimates in place of
# extraction (routing and antennas left out, and said so), and the
# sign-off command's crossings check on that database, whose verdict line
# and items crossings.txt keeps. The crossings check's own verdict does not
# fail the make: its rejection of this structure is the record.
reset-eco-trial: reset-eco-trial-check reset-eco-trial-crossings

# each part, ending with its report, which make signoff's verdict reads
reset-eco-trial-check: $(RESET_ECO_TRIAL_CHECKED)
	cat $<

reset-eco-trial-crossings: $(RESET_ECO_TRIAL_CROSSINGS)
	grep -E '^(PASS|OPEN|FAIL) +crossings |^ +(fail|pass) |^SIGNOFF ' $<

$(RESET_ECO_TRIAL_DB): export RESET_ECO_STAGE := reset_eco_trial
$(RESET_ECO_TRIAL_DB): export RESET_ECO_STRUCTURE := single_load
$(RESET_ECO_TRIAL_DB): $(FINAL_DB) flow/reset_eco.tcl flow/reset_eco_cells.tcl flow/reset_eco_load.tcl \
    $(FLOW_FILES) $(CONSTRAINTS)
	$(call run_openroad,reset_eco_trial,flow/reset_eco.tcl)
	RESET_ECO_DEF=placed.def $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_load.tcl 2>&1 | \
	  tee $(RESET_ECO_TRIAL_DIR)/load.log

$(RESET_ECO_TRIAL_CHECKED): export RESET_ECO_STRUCTURE := single_load
$(RESET_ECO_TRIAL_CHECKED): export CHECK_PARASITICS := placement
$(RESET_ECO_TRIAL_CHECKED): $(RESET_ECO_TRIAL_DB) flow/reset_eco_check.tcl constraints/$(DESIGN)_shift.sdc
	$(call reset_eco_check,reset_eco_trial)

$(RESET_ECO_TRIAL_CROSSINGS): $(RESET_ECO_TRIAL_DB) signoff/$(DESIGN)_reset_eco.toml
	$(SIGNOFF) run signoff/$(DESIGN)_reset_eco.toml --only crossings -D eco_stage=reset_eco_trial -v \
	  --out $(SIGNOFF_OUT)_reset_eco_trial 2>&1 | tee $(RESET_ECO_TRIAL_DIR)/crossings.log
	@grep -Eq '^SIGNOFF [A-Z]+' $(RESET_ECO_TRIAL_DIR)/crossings.log || \
	  { echo "reset-eco-trial: the sign-off command gave no verdict line"; exit 1; }
	@grep -Eq '^(PASS|OPEN|FAIL) +crossings ' $(RESET_ECO_TRIAL_DIR)/crossings.log || \
	  { echo "reset-eco-trial: the sign-off command gave no crossings line"; exit 1; }
	cp $(RESET_ECO_TRIAL_DIR)/crossings.log $@

# Each structure's items must fail on the other structure's database: the
# single-load items on release 1.1's ECO database and the delay-cell items
# on the trial's, in functional mode, with the reports in a folder of
# their own. The trial's database is unrouted, so its check reads
# placement estimates.
reset-eco-structure-fail: $(RESET_ECO_DB) $(RESET_ECO_TRIAL_DB)
	@for pair in reset_eco:single_load reset_eco_trial:delay_cell; do \
	  stage=$${pair%%:*}; structure=$${pair##*:}; \
	  mkdir -p $(BUILD_DIR)/$$stage/structure_fail; \
	  parasitics=$$([ $$stage = reset_eco_trial ] && echo placement || echo extracted); \
	  if CHECK_STAGE=$$stage CHECK_MODE=func RESET_ECO_STRUCTURE=$$structure CHECK_PARASITICS=$$parasitics \
	      CHECK_REPORT_DIR=$(BUILD_DIR)/$$stage/structure_fail \
	      $(OPENROAD) -no_init -no_splash -exit flow/reset_eco_check.tcl 2>&1 | \
	      tee $(BUILD_DIR)/$$stage/structure_fail/check_func.log; then \
	    echo "reset-eco-structure-fail: the $$structure items passed on $$stage"; exit 1; \
	  fi; \
	  grep -q '^FAIL  structure' $(BUILD_DIR)/$$stage/structure_fail/check_func.log || \
	    { echo "reset-eco-structure-fail: $$stage failed, but not on a structure item"; exit 1; }; \
	  echo "reset-eco-structure-fail: the $$structure items failed on $$stage as they must"; \
	done
