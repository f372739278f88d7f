# Reset synchronizer ECO: patched RTL

ECO_BUILD_DIR ?= build/$(DESIGN)_reset_eco
ECO_RTL_DIR := $(ECO_BUILD_DIR)/rtl
ECO_PATCH := eco/reset_sync.patch
ECO_DESIGN := eco/design.json
ECO_RTL_STAMP := $(ECO_RTL_DIR)/.patched

# The file list follows eco/design.json, in whatever folder the copy is made.
ECO_RTL_FILES := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')))

ECO_KIT := $(foreach sram,$(SRAMS),$(ECO_BUILD_DIR)/kit/$(sram)_TT_1p8V_25C.lib $(ECO_BUILD_DIR)/kit/$(sram).lef)
ECO_SYNTH_NETLIST := $(ECO_BUILD_DIR)/synthesis/$(DESIGN).v

.PHONY: eco-rtl eco-synth four-state-eco

eco-rtl: $(ECO_RTL_STAMP)

# Copy rtl/ afresh and patch the copy. Patch refuses fuzz, and an offset
# hunk counts as a failure too, since it means that rtl/ has moved under
# the patch.
$(ECO_RTL_STAMP): $(ECO_PATCH) $(ECO_DESIGN) $(wildcard rtl/*) rtl
	@echo "== patched RTL in $(ECO_RTL_DIR)"
	rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_RTL_DIR)
	cp -p rtl/* $(ECO_RTL_DIR)/
	@output=$$(patch -d $(ECO_BUILD_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) 2>&1); \
	status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 0 ] || echo "$$output" | grep -Eq 'Hunk|offset|fuzz|FAILED|Reversed|ignored'; then \
	  echo "eco-rtl: $(ECO_PATCH) does not apply cleanly to rtl/"; rm -rf $(ECO_RTL_DIR); exit 1; \
	fi
	@for file in $(ECO_RTL_FILES); do \
	  [ -f $$file ] || { echo "eco-rtl: $$file of $(ECO_DESIGN) is missing after the patch"; exit 1; }; \
	done
	@touch $@

# run-time copies of the SRAM views, taken from the main build's kit folder
$(ECO_BUILD_DIR)/kit/%: $(KIT_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_RTL_STAMP) flow/synth.tcl flow/settings.tcl | $(ECO_KIT)
	@mkdir -p $(@D)
	@echo "== synthesis of the patched RTL"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -q -l $(@D)/synthesis.log -c flow/synth.tcl && \
	echo "synthesis $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt

four-state-eco: $(ECO_RTL_STAMP)
	python3 scripts/four_state.py --design $(ECO_DESIGN) --rtl $(ECO_RTL_DIR) --work $(ECO_BUILD_DIR)/checks/four_state

