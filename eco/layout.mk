# ECO layout stages

# The ECO changes the released routed database in $(B) to the patched
# synthesis in $(E), and then runs the routed repair and final stages of
# release 1.0 on its own folder
E := $(ECO_FLOW)
ECO_BASE_DB := $(B)/final/$(DESIGN).odb
ECO_TABLES := $(addprefix $(E)/diff/,database.tsv patched.tsv)

.PHONY: eco-layout eco-diff eco-change
eco-layout: $(E)/final/$(DESIGN).gds $(E)/route/$(DESIGN).png $(E)/final/eco_compare.rpt
eco-diff: $(E)/diff/changes.tsv
eco-change: $(E)/route/$(DESIGN).odb

# Connection tables of the released database and the patched synthesis:
# eco_table NAME,SOURCE
define eco_table
$(E)/diff/$(1).stamp: $(2) FORCE
	$$(call stamp,flow/eco_table.tcl flow/common.tcl $(SETTINGS) $(2))
$(E)/diff/$(1).tsv: $(E)/diff/$(1).stamp
	FLOW_DIR=$(E) ECO_TABLE_SOURCE=$(2) ECO_TABLE=$$@ $$(call run_pnr,flow/eco_table.tcl,$(E)/diff/$(1).log)
endef
$(eval $(call eco_table,patched,$(E)/synth/$(DESIGN).v))
$(eval $(call eco_table,database,$(ECO_BASE_DB)))

# Changed logic, from the comparison of the database with the patched synthesis
$(E)/diff/changes.stamp: $(ECO_TABLES) FORCE
	$(call stamp,scripts/eco_diff.py $(ECO_TABLES))
$(E)/diff/changes.tsv: $(E)/diff/changes.stamp
	$(PIN) python3 scripts/eco_diff.py $(ECO_TABLES) $@ --work $(E)/diff --jobs $(FLOW_THREADS) \
	  2>&1 | tee $(E)/diff/eco_diff.log

# The change on the released database, placed, stitched and routed
ECO_CHANGE_INPUTS := flow/eco_change.tcl flow/eco_swap.tcl flow/eco_rebalance.tcl flow/common.tcl $(SETTINGS) flow/settings/eco_change.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/settings/scan_swap.tcl flow/settings/scan_stitch.tcl \
  $(E)/diff/changes.tsv $(ECO_BASE_DB) $(B)/scan_stitch/chains.tsv $(E)/synth/hierarchy.tsv $(SDC_FILES) $(PNR_HOOKS)
$(E)/route/stamp: $(E)/diff/changes.tsv $(ECO_BASE_DB) FORCE
	$(call stamp,$(ECO_CHANGE_INPUTS))
$(E)/route/$(DESIGN).odb: $(E)/route/stamp
	FLOW_DIR=$(E) ECO_BASE_DB=$(ECO_BASE_DB) ECO_CHANGES=$(E)/diff/changes.tsv ECO_BASE_CHAINS=$(B)/scan_stitch/chains.tsv \
	  $(call run_pnr,flow/eco_change.tcl,$(E)/route/eco_change.log)

# Routed timing repair, which changes no cell of the released layout, and
# the final stage of release 1.0
$(E)/eco/stamp: $(E)/route/$(DESIGN).odb FORCE
	$(call stamp,flow/eco_repair.tcl flow/eco_swap.tcl flow/common.tcl $(SETTINGS) flow/settings/eco_change.tcl flow/settings/cts.tcl \
	  flow/settings/route.tcl $(E)/route/$(DESIGN).odb $(E)/diff/database.tsv $(SDC_FILES) $(PNR_HOOKS))
$(E)/eco/$(DESIGN).odb: $(E)/eco/stamp
	mkdir -p $(E)/eco
	awk -F'\t' '$$1 == "cell" {print $$2}' $(E)/diff/database.tsv > $(E)/eco/released_cells.txt
	FLOW_DIR=$(E) ECO_BASE_CELLS=$(E)/eco/released_cells.txt $(call run_pnr,flow/eco_repair.tcl,$(E)/eco/eco.log)

$(E)/final/stamp: $(E)/eco/$(DESIGN).odb FORCE
	$(call stamp,flow/final.tcl flow/common.tcl $(SETTINGS) flow/settings/final.tcl flow/settings/cts.tcl \
	  $(E)/eco/$(DESIGN).odb $(SDC_FILES) $(PNR_HOOKS))
$(E)/final/$(DESIGN).odb: $(E)/final/stamp
	FLOW_DIR=$(E) $(call run_pnr,flow/final.tcl,$(E)/final/final.log)

# Merged GDS, as release 1.0 writes it
$(E)/final/gds.stamp: $(E)/final/$(DESIGN).odb FORCE
	$(call stamp,flow/gds_merge.py flow/settings/common.tcl $(E)/final/$(DESIGN).def)
$(E)/final/$(DESIGN).gds: $(E)/final/gds.stamp
	$(PIN) $(GDS_TOOL) -zz -r flow/gds_merge.py -rd def=$(E)/final/$(DESIGN).def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(E)/final/gds.log

# Routed picture
$(E)/route/picture.stamp: $(E)/route/$(DESIGN).odb FORCE
	$(call stamp,flow/picture.tcl $(SETTINGS) $(E)/route/$(DESIGN).def)
$(E)/route/$(DESIGN).png: $(E)/route/picture.stamp
	FLOW_DIR=$(E) PICTURE_STAGE=route $(call run_view,flow/picture.tcl,$(E)/route/picture.log)

# Cells added, removed, moved and resized from the released database to
# the final one
$(eval $(call eco_table,final,$(E)/final/$(DESIGN).odb))
$(E)/final/eco_compare.rpt: $(E)/diff/final.tsv $(E)/diff/database.tsv
	python3 scripts/eco_compare.py $(E)/diff/database.tsv $(E)/diff/final.tsv | tee $@

# The comparison must stop on a patched netlist with a new port
.PHONY: eco-diff-bad
eco-diff-bad:
	@mkdir -p $(CI_OUT)/eco_diff_bad
	if python3 scripts/eco_diff.py tests/cases/eco_diff_bad/database.tsv tests/cases/eco_diff_bad/patched.tsv \
	   $(CI_OUT)/eco_diff_bad/changes.tsv --work $(CI_OUT)/eco_diff_bad > $(CI_OUT)/eco_diff_bad/eco_diff.log 2>&1; then \
	  echo "eco_diff passed a netlist with a new port"; exit 1; fi
	grep -E 'eco_diff: FAIL: ports differ' $(CI_OUT)/eco_diff_bad/eco_diff.log
