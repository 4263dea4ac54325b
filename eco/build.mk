# ECO sources and synthesis

ECO_DIR  := build/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_SRC  := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))

# Everything that the bench, its runner and the models read is copied, so
# that a patch of the RTL, the bench or a model applies to the copy alone
ECO_COPIED := $(shell find rtl tb model macros tests -type f | LC_ALL=C sort) design.json tools/sim_unit.sh

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patches.txt
eco-synth: $(ECO_FLOW)/synth/$(DESIGN).v

# Copy and patch afresh when the content of a source or a patch changes
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_COPIED) eco/design_list.py $(ECO_PATCHES))

# Apply the patches in name order, with no fuzz, to a new copy, and move it
# into place only when every patch applied
$(ECO_SRC)/patches.txt $(ECO_DIR)/design.json &: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_DIR)/design.json
	mkdir -p $(ECO_SRC).new
	cp --parents -p $(ECO_COPIED) $(ECO_SRC).new/
	: > $(ECO_SRC).new/patches.txt
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i "$$(realpath $$patch)" || exit 1; \
	  sha256sum $$patch >> $(ECO_SRC).new/patches.txt; \
	done
	mv $(ECO_SRC).new $(ECO_SRC)
	echo "eco-src: $(ECO_SRC) holds the sources with $(words $(ECO_PATCHES)) patches applied"
	python3 eco/design_list.py --source $(ECO_SRC) --out $(ECO_DIR)/design.json

# Synthesis of the patched copy, with the script and settings of the 1.0
# synthesis. The file list is read from the patched design list when the
# rule runs, since a patch may add a file.
eco_list = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(ECO_DIR)/design.json $(1)
$(ECO_FLOW)/synth/stamp: $(ECO_DIR)/design.json $(SDC_FILES) FORCE
	$(call stamp,tools/synth.tcl $(SETTINGS) $(ECO_DIR)/design.json $$($(call eco_list,files)) $(SDC_FILES),$(TRACKER_ENTRIES))
$(ECO_FLOW)/synth/$(DESIGN).v: $(ECO_FLOW)/synth/stamp
	FLOW_DIR=$(ECO_FLOW) SYNTH_FILES="$$($(call eco_list,files))" SYNTH_INCLUDES="$$($(call eco_list,inc))" \
	  $(call run_synth,tools/synth.tcl,$(ECO_FLOW)/synth/synth.log)

# Own checks and hand-off views of the ECO's final layout, by the same rules
# as those of the release, on the ECO's flow folder and the patched RTL
ECO_NAME ?= $(DESIGN)-eco
ECO_CHECK_VARS = CHECK_FLOW=$(ECO_FLOW) CHECK_NAME=$(ECO_NAME) CHECK_RTL=$(ECO_SRC)/rtl CHECK_OUT=$(ECO_DIR)/checks \
                 CI_OUT=$(CI_OUT)/eco HANDOFF_DIR=$(ECO_DIR)/handoff SIMS_DIR=$(ECO_DIR)/sims
ECO_CHECKS := layout-check equivalence-check synth-equivalence-check clock-check cell-check netlist-sims \
              views-check handoff-views
.PHONY: $(addprefix eco-,$(ECO_CHECKS))
$(addprefix eco-,$(ECO_CHECKS)): eco-%: eco-src
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $*

# Unit testbenches of the patched copy. Each script runs even when one
# before it failed, so that every miss shows, and the target then fails.
.PHONY: eco-units
eco-units: eco-src
	status=0; \
	for script in infra link core; do \
	  $(PIN) bash $(ECO_SRC)/tests/units/run_$$script.sh || status=1; \
	done; \
	exit $$status

# Protocol models of the patched copy, outside CI
.PHONY: eco-model
eco-model: eco-src
	$(MAKE) -C $(ECO_SRC)/model
