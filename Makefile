# Vervain-RA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  ?= build/flow
export FLOW_HOME FLOW_DIR FLOW_THREADS

# Design sources, as design.json lists them for sign-off
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(call design_list,files)
endif
ifeq ($(origin RTL_INCLUDES),undefined)
RTL_INCLUDES := $(call design_list,inc)
endif
SYNTH_FILES    = $(RTL_FILES)
SYNTH_INCLUDES = $(RTL_INCLUDES)
export SYNTH_FILES SYNTH_INCLUDES

# Sizing parameter; empty keeps the RTL's default
TRACKER_ENTRIES ?=
export TRACKER_ENTRIES

# Functional constraints drive every stage of the flow. Until the
# project's own file exists, a file under the build folder stands in.
FUNC_SDC ?= $(firstword $(wildcard constraints/func.sdc) $(FLOW_DIR)/temp/func.sdc)
SDC_FILES := $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))*.tcl)
export FUNC_SDC

# Mode constraints for the clock-tree report, where they exist
MODE_SDCS ?= $(firstword $(wildcard constraints/func.sdc) $(FLOW_DIR)/temp/func.sdc) \
             $(firstword $(wildcard constraints/shift.sdc) $(wildcard $(FLOW_DIR)/temp/shift.sdc)) \
             $(wildcard constraints/capture.sdc)
export MODE_SDCS

# Shift constraints, for the scan_clk fork padding
SHIFT_SDC ?= $(firstword $(wildcard constraints/shift.sdc) $(FLOW_DIR)/temp/shift.sdc)
export SHIFT_SDC

TRIAL_STAGES := synth floorplan pdn scan_swap place scan_stitch repair cts
LAYOUT_STAGES := clock_pad cts_repair global_route route eco final
STAGES := $(TRIAL_STAGES) $(LAYOUT_STAGES)
SETTINGS := flow/settings/common.tcl

.PHONY: all flow layout gds picture route-picture reports layout-reports clean-flow FORCE $(STAGES) $(addprefix redo-,$(STAGES))
all: flow
flow: cts picture reports

# The whole flow to a merged GDS, with the routed picture
layout: gds route-picture layout-reports

# A stage runs again when the content of one of its inputs changes. Each
# stamp holds a hash of the inputs, and is rewritten only when that changes.
# The hash goes through a file of the shell's own, since CI lanes may check
# one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(TOOL_VERSIONS) $(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(patsubst $(B)/%,%,$@) changed"; fi
endef

B := $(FLOW_DIR)
DESIGN := vervain_ra

# Layout that the hand-off and the own checks take, and its sign-off name:
# the release flow unless an ECO's is given
CHECK_FLOW ?= $(B)
CHECK_NAME ?= $(DESIGN)

# 1 synthesis
synth: $(B)/synth/$(DESIGN).v
$(B)/synth/stamp: $(SYNTH_FILES) $(SDC_FILES) FORCE
	$(call stamp,tools/synth.tcl $(SETTINGS) $(SYNTH_FILES) $(SDC_FILES),$(TRACKER_ENTRIES) $(SYNTH_INCLUDES))
$(B)/synth/$(DESIGN).v: $(B)/synth/stamp
	$(call run_synth,tools/synth.tcl,$(B)/synth/synth.log)

# Layout stages, each from the checkpoint of the one before: name, input,
# and other files that the stage reads
define layout_stage
$(1): $(B)/$(1)/$(DESIGN).odb
$(B)/$(1)/stamp: $(B)/$(2) FORCE
	$$(call stamp,flow/$(1).tcl flow/common.tcl $(SETTINGS) flow/settings/$(1).tcl $(B)/$(2) $(B)/synth/hierarchy.tsv $(SDC_FILES) $(PNR_HOOKS) $(3))
$(B)/$(1)/$(DESIGN).odb: $(B)/$(1)/stamp
	$$(call run_pnr,flow/$(1).tcl,$(B)/$(1)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,synth/$(DESIGN).v,flow/settings/pins.tsv))
$(eval $(call layout_stage,pdn,floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,scan_swap,pdn/$(DESIGN).odb))
$(eval $(call layout_stage,place,scan_swap/$(DESIGN).odb))
$(eval $(call layout_stage,scan_stitch,place/$(DESIGN).odb))
$(eval $(call layout_stage,repair,scan_stitch/$(DESIGN).odb))
$(eval $(call layout_stage,cts,repair/$(DESIGN).odb))
$(eval $(call layout_stage,clock_pad,cts/$(DESIGN).odb,flow/settings/cts.tcl flow/settings/scan_stitch.tcl $(SHIFT_SDC)))
$(eval $(call layout_stage,cts_repair,clock_pad/$(DESIGN).odb,flow/settings/cts.tcl))
$(eval $(call layout_stage,global_route,cts_repair/$(DESIGN).odb,flow/settings/cts.tcl))
$(eval $(call layout_stage,route,global_route/$(DESIGN).odb,flow/settings/cts.tcl))
$(eval $(call layout_stage,eco,route/$(DESIGN).odb,flow/settings/cts.tcl flow/settings/route.tcl))
$(eval $(call layout_stage,final,eco/$(DESIGN).odb,flow/settings/cts.tcl))

# GDS of the final DEF, merged with the cells' own layouts by KLayout
GDS_TOOL ?= klayout
gds: $(B)/final/$(DESIGN).gds
$(B)/final/gds.stamp: $(B)/final/$(DESIGN).odb FORCE
	$(call stamp,flow/gds_merge.py flow/settings/common.tcl $(B)/final/$(DESIGN).def)
$(B)/final/$(DESIGN).gds: $(B)/final/gds.stamp
	$(PIN) $(GDS_TOOL) -zz -r flow/gds_merge.py -rd def=$(B)/final/$(DESIGN).def -rd gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(B)/final/gds.log

# Restart the flow from one stage: make redo-place
$(addprefix redo-,$(STAGES)): redo-%:
	@start=no; for stage in $(STAGES); do \
	  [ $$stage = $* ] && start=yes; \
	  if [ $$start = yes ]; then rm -fv $(B)/$$stage/*stamp; fi; \
	done
	$(MAKE) $(if $(filter $*,$(LAYOUT_STAGES)),layout,flow)

# Clock insertion by mode, on the trial tree
$(B)/cts/insertion.stamp: $(B)/cts/$(DESIGN).odb FORCE
	$(call stamp,flow/clock_report.tcl flow/common.tcl $(SETTINGS) flow/settings/cts.tcl flow/settings/scan_stitch.tcl $(B)/cts/$(DESIGN).odb $(MODE_SDCS) $(wildcard constraints/*.tcl))
$(B)/cts/insertion.rpt: $(B)/cts/insertion.stamp
	rm -f $@
	for sdc in $(MODE_SDCS); do \
	  export MODE_SDC=$$sdc; \
	  $(call run_pnr,flow/clock_report.tcl,$(B)/cts/clock_report_$$(basename $$sdc .sdc).log) || exit 1; \
	done

# Clock insertion by mode and corner, on the final layout's extracted wires
$(B)/final/insertion.stamp: $(B)/final/$(DESIGN).odb FORCE
	$(call stamp,flow/clock_report.tcl flow/common.tcl $(SETTINGS) flow/settings/cts.tcl flow/settings/scan_stitch.tcl $(B)/final/$(DESIGN).odb $(MODE_SDCS) $(wildcard constraints/*.tcl))
$(B)/final/insertion.rpt: $(B)/final/insertion.stamp
	rm -f $@
	for corner in slow fast; do \
	  for sdc in $(MODE_SDCS); do \
	    export MODE_SDC=$$sdc REPORT_STAGE=final REPORT_CORNER=$$corner; \
	    $(call run_pnr,flow/clock_report.tcl,$(B)/final/clock_report_$$(basename $$sdc .sdc)_$$corner.log) || exit 1; \
	  done; \
	done
layout-reports: $(B)/final/insertion.rpt

# Congestion and utilization of the trial tree's placement
$(B)/cts/reports.stamp: $(B)/cts/$(DESIGN).odb FORCE
	$(call stamp,flow/reports.tcl flow/common.tcl $(SETTINGS) flow/settings/cts.tcl $(B)/cts/$(DESIGN).odb $(SDC_FILES))
$(B)/cts/congestion.rpt: $(B)/cts/reports.stamp
	$(call run_pnr,flow/reports.tcl,$(B)/cts/reports.log)
	$(call congestion_excerpt,$(B)/cts/reports.log,$@)

reports: $(B)/cts/insertion.rpt $(B)/cts/congestion.rpt

# Congestion map of the clock-repaired placement's global routes, with the
# flow's track shares and no extra iterations, and its picture
.PHONY: congestion-map
congestion-map: $(B)/global_route/congestion_map.png
$(B)/global_route/congestion.stamp: $(B)/cts_repair/$(DESIGN).odb FORCE
	$(call stamp,flow/congestion_map.tcl flow/common.tcl $(SETTINGS) flow/settings/cts.tcl flow/settings/global_route.tcl \
	  flow/settings/congestion_map.tcl $(B)/cts_repair/$(DESIGN).odb $(SDC_FILES) $(PNR_HOOKS))
$(B)/global_route/congestion_map.rpt: $(B)/global_route/congestion.stamp
	CONGESTION_REPORT=$@ $(call run_pnr,flow/congestion_map.tcl,$(B)/global_route/congestion_map.log)
$(B)/global_route/congestion_map.png: $(B)/global_route/congestion_map.rpt scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $< $@

# Layout picture, from the DEF
picture: $(B)/cts/$(DESIGN).png
$(B)/cts/picture.stamp: $(B)/cts/$(DESIGN).odb FORCE
	$(call stamp,flow/picture.tcl $(SETTINGS) $(B)/cts/$(DESIGN).def)
$(B)/cts/$(DESIGN).png: $(B)/cts/picture.stamp
	PICTURE_STAGE=cts $(call run_view,flow/picture.tcl,$(B)/cts/picture.log)

# Picture of the routed layout
route-picture: $(B)/route/$(DESIGN).png
$(B)/route/picture.stamp: $(B)/route/$(DESIGN).odb FORCE
	$(call stamp,flow/picture.tcl $(SETTINGS) $(B)/route/$(DESIGN).def)
$(B)/route/$(DESIGN).png: $(B)/route/picture.stamp
	PICTURE_STAGE=route $(call run_view,flow/picture.tcl,$(B)/route/picture.log)

# Hand-off views of the final layout for integration. The target builds
# no layout stage, so run it after make layout.
HANDOFF_DIR ?= $(dir $(CHECK_FLOW))handoff
H := $(HANDOFF_DIR)
HANDOFF_SDCS ?= $(MODE_SDCS)
HANDOFF_MODES := $(basename $(notdir $(HANDOFF_SDCS)))
HANDOFF_INPUTS = flow/handoff.tcl flow/common.tcl $(SETTINGS) flow/settings/final.tcl flow/settings/handoff.tcl \
                 $(PNR_HOOKS) $(CHECK_FLOW)/final/$(DESIGN).odb
HANDOFF_COPIES := $(addprefix $(H)/$(DESIGN),.odb .def .gds .v)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(addprefix $(H)/$(DESIGN),.lef _pg.v .spef _ss.lib _ff.lib) \
                 $(patsubst %,$(H)/$(DESIGN)_%.sdc,$(HANDOFF_MODES))
handoff_run = FLOW_DIR=$(CHECK_FLOW) HANDOFF_DIR=$(H) HANDOFF_STEP=$(1) $(call run_pnr,flow/handoff.tcl,$(H)/logs/$(2).log)
mode_sdc = $(filter %/$(1).sdc,$(HANDOFF_SDCS))
.PHONY: handoff handoff-views views-check views-check-bad
handoff: handoff-views
.PRECIOUS: $(H)/logs/sdc_%.stamp $(H)/logs/model_%.stamp
handoff-views: $(H)/manifest.txt

# Copies of the final database, DEF, netlist and merged GDS
$(H)/logs/layout.stamp: FORCE
	$(call stamp,$(addprefix $(CHECK_FLOW)/final/$(DESIGN),.odb .def .gds .v))
$(HANDOFF_COPIES) &: $(H)/logs/layout.stamp
	cp $(addprefix $(CHECK_FLOW)/final/$(DESIGN),.odb .def .gds .v) $(H)/

# Abstract, powered netlist and parasitics
$(H)/logs/views.stamp: FORCE
	$(call stamp,$(HANDOFF_INPUTS))
$(addprefix $(H)/$(DESIGN),.lef _pg.v .spef) &: $(H)/logs/views.stamp
	$(call handoff_run,views,views)

# Constraints of each mode
$(H)/logs/sdc_%.stamp: $(H)/$(DESIGN).spef FORCE
	$(call stamp,$(HANDOFF_INPUTS) $(H)/$(DESIGN).spef $(call mode_sdc,$*) $(wildcard $(dir $(call mode_sdc,$*))*.tcl))
$(H)/$(DESIGN)_%.sdc: $(H)/logs/sdc_%.stamp
	HANDOFF_SDC=$(call mode_sdc,$*) $(call handoff_run,sdc,sdc_$*)

# Timing models at SS and FF, each in a session of its own
$(H)/logs/model_%.stamp: $(H)/$(DESIGN).spef FORCE
	$(call stamp,$(HANDOFF_INPUTS) $(H)/$(DESIGN).spef $(SDC_FILES))
$(H)/$(DESIGN)_ss.lib: $(H)/logs/model_ss.stamp
	HANDOFF_CORNER=slow $(call handoff_run,model,model_ss)
$(H)/$(DESIGN)_ff.lib: $(H)/logs/model_ff.stamp
	HANDOFF_CORNER=fast $(call handoff_run,model,model_ff)

# Manifest with the commit, written afresh each time
$(H)/manifest.txt: $(HANDOFF_VIEWS) FORCE
	FLOW_DIR=$(CHECK_FLOW) HANDOFF_DIR=$(H) HANDOFF_STEP=manifest tclsh flow/handoff.tcl

# Read every view back in the open tools
VIEWS_CHECK = python3 scripts/read_views.py
views-check: $(H)/manifest.txt
	@mkdir -p $(CI_OUT)
	$(PIN) $(VIEWS_CHECK) --views $(H) --design $(DESIGN) --work $(CHECK_OUT)/views 2>&1 | tee $(CI_OUT)/views_check.log

# The same read-back must fail on a broken set of views
views-check-bad:
	@mkdir -p $(CI_OUT)
	if $(PIN) $(VIEWS_CHECK) --views tests/cases/views_bad --design views_bad --work $(CHECK_OUT)/views_bad \
	   > $(CI_OUT)/views_check_bad.log 2>&1; then echo "views check passed broken views"; exit 1; fi
	grep -E 'read_views: 17 items, 14 failed' $(CI_OUT)/views_check_bad.log

clean-flow:
	rm -rf $(addprefix $(B)/,$(STAGES))

FORCE:

# ECO: the patched copy of the sources, its synthesis and its layout
include eco/build.mk
-include eco/layout.mk

# Checks of every landing, in the order that the README lists them
CI_OUT := build/ci
CHECK_FLOORPLAN = $(VIEW_TOOL) -no_init -no_splash -exit scripts/check_floorplan.tcl
.PHONY: ci unit-tests function-checks floorplan-check floorplan-check-bad early-checks

CI_STEPS := unit-tests function-checks bench-grades bench-grades-bad regfile-check regfile-check-bad mutant10-proof mutant10-proof-bad rst-check rst-check-bad layout \
            floorplan-check floorplan-check-bad layout-check layout-check-bad equivalence-check \
            equivalence-check-bad clock-check clock-check-bad cell-check cell-check-bad netlist-sims \
            netlist-sims-bad early-checks views-check views-check-bad lef-check lef-check-bad

# Lanes of CI steps that run side by side, each on its own CPUs. The
# function lane needs only the sources. The layout lane builds the layout,
# and then the early check and the other layout checks run beside each
# other.
CI_FUNCTION_STEPS := unit-tests function-checks bench-grades bench-grades-bad regfile-check regfile-check-bad mutant10-proof mutant10-proof-bad rst-check rst-check-bad
CI_LAYOUT_STEPS   := layout floorplan-check floorplan-check-bad layout-check layout-check-bad
CI_EARLY_STEPS    := early-checks
CI_CHECK_STEPS    := equivalence-check equivalence-check-bad clock-check clock-check-bad cell-check cell-check-bad \
                     netlist-sims netlist-sims-bad views-check views-check-bad lef-check lef-check-bad
CI_FUNCTION_CPUS  := 8-14
CI_LAYOUT_CPUS    := 0-7
CI_EARLY_CPUS     := 0-3
CI_CHECK_CPUS     := 4-7
CI_FUNCTION_THREADS := 4
CI_LAYOUT_THREADS   := 8
CI_EARLY_THREADS    := 4
CI_CHECK_THREADS    := 4

# Every tool that a step calls must be on the path
.PHONY: tools-present
tools-present:
	@missing=0; for tool in $(TOOL_COMMANDS) tclsh sha256sum taskset yosys sby yices-smt2 patch; do \
	  command -v $$tool > /dev/null || { echo "missing tool $$tool"; missing=1; }; \
	done; exit $$missing

# Run the steps of one lane in order, keep going after a failure, and write
# one result line a step to the lane's file: ci_lane LANE,CPUS,THREADS,STEPS
define ci_lane
	for step in $(4); do \
	  echo "ci: step $$step (CPUs $(2))"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory FLOW_CPUS=$(2) FLOW_THREADS=$(3) CHECK_JOBS=$(3) $$step >> $(CI_OUT)/lane_$(1).log 2>&1; then \
	    echo "ci: PASS $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_OUT)/results.txt; \
	  else \
	    echo "ci: FAIL $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_OUT)/results.txt; \
	    echo "ci: $$step failed; the end of lane $(1)'s log:"; tail -n 40 $(CI_OUT)/lane_$(1).log; \
	  fi; \
	done
endef

# Run every step, and keep going so that every failure is shown
ci: tools-present
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION_CPUS),$(CI_FUNCTION_THREADS),$(CI_FUNCTION_STEPS)) ) & \
	( $(call ci_lane,layout,$(CI_LAYOUT_CPUS),$(CI_LAYOUT_THREADS),$(CI_LAYOUT_STEPS)); \
	  ( $(call ci_lane,early,$(CI_EARLY_CPUS),$(CI_EARLY_THREADS),$(CI_EARLY_STEPS)) ) & \
	  ( $(call ci_lane,checks,$(CI_CHECK_CPUS),$(CI_CHECK_THREADS),$(CI_CHECK_STEPS)) ) & \
	  wait ) & \
	wait; \
	for step in $(CI_STEPS); do \
	  grep -qE "^ci: (PASS|FAIL) $$step " $(CI_OUT)/results.txt || echo "ci: FAIL $$step (no result)" >> $(CI_OUT)/results.txt; \
	done; \
	passed=$$(grep -c '^ci: PASS' $(CI_OUT)/results.txt); failed=$$(grep -c '^ci: FAIL' $(CI_OUT)/results.txt); \
	echo "ci: all steps in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Unit testbenches of the infrastructure, link and agent-core units
unit-tests:
	bash tests/units/run_infra.sh
	bash tests/units/run_link.sh
	bash tests/units/run_core.sh

# Lock, design description, the top-level testbench, its mutants and the
# RTL's coverage, by the sign-off command
CHECK_JOBS ?= 4
function-checks:
	$(PIN) signoff run signoff/vervain_ra.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(CHECK_JOBS)

# Both testbenches at the periods of each speed grade, agent_clk and
# link_clk in ns. The open runs of tb/open_runs.txt are printed and do not
# fail the step.
BENCH_GRADES := 0.952:0.714 0.868:0.651
.PHONY: bench-grades bench-grades-bad
bench-grades:
	@mkdir -p $(CI_OUT)
	for grade in $(BENCH_GRADES); do \
	  PERIOD_NS=$${grade%%:*} LINK_PERIOD_NS=$${grade##*:} JOBS=$(CHECK_JOBS) $(PIN) bash tests/run_bench.sh \
	    2>&1 | tee $(CI_OUT)/bench_$${grade%%:*}.log || exit 1; \
	done

# The testbenches must stop on a pair that is not 4:3 and on a 4:3 pair
# that puts a link edge on an agent edge, and say why
bench-grades-bad:
	@mkdir -p $(CI_OUT)
	if PERIOD_NS=0.952 LINK_PERIOD_NS=0.700 JOBS=$(CHECK_JOBS) $(PIN) bash tests/run_bench.sh workload scan \
	   > $(CI_OUT)/bench_ratio_bad.log 2>&1; then echo "the testbenches ran clocks that are not 4:3"; exit 1; fi
	grep -E '^0 passed, 2 failed' $(CI_OUT)/bench_ratio_bad.log
	[ $$(grep -c 'bench: the link period of 700 ps is not three quarters of the agent period of 952 ps' \
	     $(CI_OUT)/bench_ratio_bad.log) -eq 2 ]
	if PERIOD_NS=0.800 LINK_PERIOD_NS=0.600 JOBS=$(CHECK_JOBS) $(PIN) bash tests/run_bench.sh workload scan \
	   > $(CI_OUT)/bench_edge_bad.log 2>&1; then echo "the testbenches ran a link edge on an agent edge"; exit 1; fi
	grep -E '^0 passed, 2 failed' $(CI_OUT)/bench_edge_bad.log
	[ $$(grep -c 'bench: with the link clock 100 ps late, a rising link edge meets an agent edge 400 ps' \
	     $(CI_OUT)/bench_edge_bad.log) -eq 2 ]

# The read-data register files' word rule, judged by a module bound to each
# register file in the design's own bench, at both speed grades. The
# sign-off command's design check refuses a bind in its bench, so the rule
# is checked here.
.PHONY: regfile-check regfile-check-bad
REGFILE_CHECK := tb/ra_tb_regfile_check.sv
regfile-check:
	@mkdir -p $(CI_OUT)
	for grade in $(BENCH_GRADES); do \
	  PERIOD_NS=$${grade%%:*} LINK_PERIOD_NS=$${grade##*:} TB_BUILD=build/tb_word BENCH_EXTRA=$(REGFILE_CHECK) \
	    JOBS=$(CHECK_JOBS) $(PIN) bash tests/run_bench.sh 2>&1 | tee $(CI_OUT)/regfile_$${grade%%:*}.log || exit 1; \
	done

# The word check must fail on a copy of the sources in which register file
# 1 reads in every cycle (mutant 10 of release 1.2), with its own message
REGFILE_BAD := build/regfile_bad
regfile-check-bad:
	@mkdir -p $(CI_OUT)
	rm -rf $(REGFILE_BAD) && mkdir -p $(REGFILE_BAD)/tests
	cp -r rtl macros tb $(REGFILE_BAD)/ && cp tests/run_bench.sh $(REGFILE_BAD)/tests/
	patch -s -d $(REGFILE_BAD) -p1 < tests/cases/faults/regfile_reads_every_cycle.patch
	if TB_BUILD=build/tb_word BENCH_EXTRA=$(REGFILE_CHECK) JOBS=$(CHECK_JOBS) $(PIN) bash $(REGFILE_BAD)/tests/run_bench.sh \
	   random > $(CI_OUT)/regfile_bad.log 2>&1; then echo "the word check passed register file 1 reading in every cycle"; exit 1; fi
	grep -E '^0 passed, 2 failed' $(CI_OUT)/regfile_bad.log
	[ $$(grep -c 'g_macro\[1\]\.u_regfile\.u_macro: word [0-9]* \(written\|read\) on the [rw]clk edge' $(CI_OUT)/regfile_bad.log) -eq 2 ]

# Floorplan and scan targets on the trial tree's layout
floorplan-check: $(B)/cts/$(DESIGN).odb
	@mkdir -p $(CI_OUT)
	FLOORPLAN_DEF=$(B)/cts/$(DESIGN).def $(CHECK_FLOORPLAN) 2>&1 | tee $(CI_OUT)/floorplan_check.log

# The same check must fail on a layout that breaks the targets, and on the
# trial tree's layout with one pin moved along its edge
floorplan-check-bad: $(B)/cts/$(DESIGN).odb
	@mkdir -p $(CI_OUT)
	if FLOORPLAN_DEF=tests/cases/floorplan_bad/vervain_ra.def FLOORPLAN_SETTINGS=tests/cases/floorplan_bad/settings \
	   $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan_check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad layout"; exit 1; fi
	grep -E 'check_floorplan: [0-9]+ items, [1-9][0-9]* failed' $(CI_OUT)/floorplan_check_bad.log
	if FLOORPLAN_DEF=$(B)/cts/$(DESIGN).def FLOORPLAN_EDIT=tests/cases/floorplan_pin_moved/move_pin.tcl \
	   $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan_check_moved_pin.log 2>&1; then \
	  echo "floorplan check passed a moved pin"; exit 1; fi
	grep -E 'check_floorplan: [0-9]+ items, 1 failed' $(CI_OUT)/floorplan_check_moved_pin.log
	grep -E 'FAIL  pins/table: 1 pins off the table, such as fab_req_valid is M6' $(CI_OUT)/floorplan_check_moved_pin.log

# Pin table of release 1.0 from the routed DEF of a build of its commit:
# make pin-table PIN_DEF=<that checkout>/build/flow/final/vervain_ra.def
PIN_TABLE := flow/settings/pins.tsv
PIN_COMMIT ?= fa32bf2
PIN_DEF_LABEL ?= build/flow/final/$(DESIGN).def
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_DEF)" || { echo "pin-table: set PIN_DEF to the routed DEF of commit $(PIN_COMMIT)"; exit 1; }
	python3 scripts/pin_table.py --def $(PIN_DEF) --commit $(PIN_COMMIT) --label "$(PIN_DEF_LABEL)" --out $(PIN_TABLE)

# Compare a hand-off abstract with a reference: the outline and every pin's
# name, direction, layer and rectangle. The reference is the pin table of
# release 1.0 unless LEF_REFERENCE names the 1.0 abstract, from a build of
# commit fa32bf2 (make layout handoff).
LEF_REFERENCE ?=
LEF_CHECKED ?= $(H)/$(DESIGN).lef
COMPARE_LEF = python3 scripts/compare_lef.py
.PHONY: lef-check lef-check-bad
lef-check: $(LEF_CHECKED)
	@mkdir -p $(CI_OUT)
	$(COMPARE_LEF) $(if $(LEF_REFERENCE),--reference $(LEF_REFERENCE),--table $(PIN_TABLE)) --lef $(LEF_CHECKED) \
	  2>&1 | tee $(CI_OUT)/lef_check.log

# The comparison must fail on a moved pin, and on a changed outline,
# direction and layer and a missing and an added pin
lef-check-bad:
	@mkdir -p $(CI_OUT)
	if $(COMPARE_LEF) --reference tests/cases/lef_bad/reference.lef --lef tests/cases/lef_bad/pin_moved.lef \
	   > $(CI_OUT)/lef_check_moved.log 2>&1; then echo "LEF comparison passed a moved pin"; exit 1; fi
	grep -E 'compare_lef: 7 reference pins, 1 differences' $(CI_OUT)/lef_check_moved.log
	grep -E 'DIFF PIN fab_req_valid: M6 RECT 0 99.456 ' $(CI_OUT)/lef_check_moved.log
	if $(COMPARE_LEF) --reference tests/cases/lef_bad/reference.lef --lef tests/cases/lef_bad/other_changes.lef \
	   > $(CI_OUT)/lef_check_other.log 2>&1; then echo "LEF comparison passed a changed abstract"; exit 1; fi
	grep -E 'compare_lef: 7 reference pins, 5 differences' $(CI_OUT)/lef_check_other.log
	if $(COMPARE_LEF) --table tests/cases/lef_bad/pins.tsv --lef tests/cases/lef_bad/pin_moved.lef \
	   > $(CI_OUT)/lef_check_table.log 2>&1; then echo "LEF comparison passed a moved pin against the table"; exit 1; fi
	grep -E 'compare_lef: 6 reference pins, 1 differences' $(CI_OUT)/lef_check_table.log

# Constraints and taps of the placed design in every mode and corner
early-checks: $(B)/cts/$(DESIGN).odb
	$(PIN) signoff run signoff/vervain_ra.toml --early $(B)/cts/$(DESIGN).def --out $(CI_OUT)/early -j $(CHECK_JOBS)

# Gate on the final layout's reports: router violations, unrouted nets, and
# negative slack at SS or FF that the open-item list does not name. It
# builds nothing, so run it after make layout. Outside CI.
CHECK_LAYOUT = python3 scripts/check_layout.py
.PHONY: layout-check layout-check-bad
layout-check:
	@mkdir -p $(CI_OUT)
	$(CHECK_LAYOUT) --route $(CHECK_FLOW)/final/route.rpt --slack $(CHECK_FLOW)/final/slack.rpt --pending signoff/pending \
	  --design $(CHECK_NAME) 2>&1 | tee $(CI_OUT)/layout_check.log

# The same gate must fail on a layout report with violations
layout-check-bad:
	@mkdir -p $(CI_OUT)
	if $(CHECK_LAYOUT) --route tests/cases/layout_bad/route.rpt --slack tests/cases/layout_bad/slack.rpt \
	   --pending tests/cases/layout_bad/pending > $(CI_OUT)/layout_check_bad.log 2>&1; then \
	  echo "layout check passed a bad layout"; exit 1; fi
	grep -E 'check_layout: [0-9]+ items, 3 failed' $(CI_OUT)/layout_check_bad.log

# Proof that mutant 10 changes no output (tests/formal/README.rst): the
# structure of the read path in the whole design, then the read path of the
# original and of the mutant side by side, by k-induction
FORMAL_OUT := build/formal
formal_copy = rm -rf $(FORMAL_OUT)/$(1) && mkdir -p $(FORMAL_OUT)/$(1)/rtl && \
	cp rtl/ra_read_buffer.sv rtl/ra_read_return.sv $(FORMAL_OUT)/$(1)/rtl/ && \
	patch -s -d $(FORMAL_OUT)/$(1) -p1 < tests/cases/formal/$(2).patch
.PHONY: mutant10-proof mutant10-proof-bad
mutant10-proof:
	@mkdir -p $(CI_OUT)
	$(call formal_copy,mutant10,mutant10_regfile_reads)
	TMPDIR=/tmp $(PIN) bash tests/formal/check_structure.sh $(FORMAL_OUT)/structure 2>&1 | tee $(CI_OUT)/mutant10_structure.log
	cd tests/formal && TMPDIR=/tmp $(PIN) sby -f -d ../../$(FORMAL_OUT)/proof mutant10.sby proof \
	  2>&1 | tee ../../$(CI_OUT)/mutant10_proof.log
	grep -q 'summary: successful proof by k-induction' $(CI_OUT)/mutant10_proof.log
	grep -q 'DONE (PASS, rc=0)' $(CI_OUT)/mutant10_proof.log

# The proof must find a failed assertion where the read return pushes each
# beat a cycle late, and the structure check must fail where a bit of the
# word reaches the tracker
mutant10-proof-bad:
	@mkdir -p $(CI_OUT)
	$(call formal_copy,mutant10,mutant10_regfile_reads)
	$(call formal_copy,late_push,read_return_late_push)
	$(call formal_copy,data_in_last,read_return_data_in_last)
	if cd tests/formal && TMPDIR=/tmp $(PIN) sby -f -d ../../$(FORMAL_OUT)/proof_bad mutant10.sby bad \
	   > ../../$(CI_OUT)/mutant10_proof_bad.log 2>&1; then echo "the proof passed a late push"; exit 1; fi
	grep -q 'engine_0.basecase: .*Assert failed in miter' $(CI_OUT)/mutant10_proof_bad.log
	grep -q 'DONE (FAIL, rc=2)' $(CI_OUT)/mutant10_proof_bad.log
	if TMPDIR=/tmp $(PIN) bash tests/formal/check_structure.sh $(FORMAL_OUT)/structure_bad $(FORMAL_OUT)/data_in_last \
	   > $(CI_OUT)/mutant10_structure_bad.log 2>&1; then echo "the structure check passed data in beat_last"; exit 1; fi
	grep -q 'ERROR: Assertion failed: selection contains [0-9]* elements instead of the asserted 64: @cone o:\* %i' \
	  $(CI_OUT)/mutant10_structure_bad.log

# Every tracked .rst file parses with no docutils warning or error
CHECK_RST = python3 scripts/check_rst.py
.PHONY: rst-check rst-check-bad
rst-check:
	@mkdir -p $(CI_OUT)
	$(PIN) $(CHECK_RST) 2>&1 | tee $(CI_OUT)/rst_check.log

# The same check must fail on a page with four faults
rst-check-bad:
	@mkdir -p $(CI_OUT)
	if $(PIN) $(CHECK_RST) tests/cases/rst_bad.rst > $(CI_OUT)/rst_check_bad.log 2>&1; then \
	  echo "rst check passed a bad page"; exit 1; fi
	grep -E 'check_rst: 1 files, 1 failed, 4 messages' $(CI_OUT)/rst_check_bad.log

# Netlist simulations of the final layout: scan shift through every chain,
# OCC load-capture-unload and four-state reset, at zero delay and at SS and FF
.PHONY: netlist-sims netlist-sims-bad
netlist-sims: $(CHECK_FLOW)/final/$(DESIGN).odb
	FLOW_DIR=$(CHECK_FLOW) $(PIN) bash scripts/netlist_sims.sh

# Each netlist simulation must fail on its bad netlist
netlist-sims-bad: $(CHECK_FLOW)/final/$(DESIGN).odb
	FLOW_DIR=$(CHECK_FLOW) $(PIN) bash scripts/netlist_sims.sh --bad

# Equivalence, clock and cell checks of a layout stage (final unless given)
CHECK_OUT   := build/checks
CHECK_STAGE ?= final
CHECK_DB    ?= $(CHECK_FLOW)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_NETLIST ?= $(if $(filter final,$(CHECK_STAGE)),$(CHECK_FLOW)/final/$(DESIGN).v,$(CHECK_OUT)/$(CHECK_STAGE)/$(DESIGN).v)
CHECK_RTL   ?=
CHECK_MODES ?= $(MODE_SDCS)
.PHONY: equivalence-check synth-equivalence-check equivalence-check-bad clock-check clock-check-bad cell-check cell-check-bad

$(CHECK_OUT)/%/$(DESIGN).v: $(CHECK_FLOW)/%/$(DESIGN).odb
	@mkdir -p $(@D)
	FLOW_DIR=$(CHECK_FLOW) NETLIST_DB=$< NETLIST_OUT=$@ $(call run_pnr,scripts/write_netlist.tcl,$(@D)/write_netlist.log)

# Prove the layout's netlist equal to the RTL, scan held off. CHECK_RTL
# names a folder of patched RTL in place of rtl/.
equivalence-check: $(CHECK_NETLIST)
	FLOW_DIR=$(CHECK_FLOW) $(PIN) tclsh tools/equivalence.tcl -netlist $(CHECK_NETLIST) -scan \
	  $(if $(CHECK_RTL),-rtl_dir $(CHECK_RTL)) -out $(CHECK_OUT)/equivalence/$(CHECK_STAGE)

synth-equivalence-check: $(CHECK_FLOW)/synth/$(DESIGN).v
	FLOW_DIR=$(CHECK_FLOW) $(PIN) tclsh tools/equivalence.tcl -netlist $< $(if $(CHECK_RTL),-rtl_dir $(CHECK_RTL)) \
	  -out $(CHECK_OUT)/equivalence/synth

# The proof must fail on an RTL with one wrong output
equivalence-check-bad: $(B)/synth/$(DESIGN).v
	rm -rf $(CHECK_OUT)/equivalence_bad && mkdir -p $(CHECK_OUT)/equivalence_bad/rtl
	cp $(RTL_FILES) $(CHECK_OUT)/equivalence_bad/rtl/
	cd $(CHECK_OUT)/equivalence_bad && patch -p1 < $(CURDIR)/tests/cases/equivalence_bad/reg_ack.patch
	if $(PIN) tclsh tools/equivalence.tcl -netlist $< -rtl_dir $(CHECK_OUT)/equivalence_bad/rtl \
	   -out $(CHECK_OUT)/equivalence/bad; then echo "equivalence check passed a wrong RTL"; exit 1; fi

# Clock insertion and skew in every mode at SS and FF
clock-check: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/clocks
	rm -f $(CHECK_OUT)/clocks/$(CHECK_STAGE).rpt
	status=0; for corner in slow fast; do for sdc in $(CHECK_MODES); do \
	  export FLOW_DIR=$(CHECK_FLOW) CHECK_DATABASE=$(CHECK_DB) CHECK_MODE_SDC=$$sdc CHECK_CORNER=$$corner CHECK_REPORT=$(CHECK_OUT)/clocks/$(CHECK_STAGE).rpt; \
	  $(call run_pnr,scripts/check_clocks.tcl,$(CHECK_OUT)/clocks/$(CHECK_STAGE)_$$(basename $$sdc .sdc)_$$corner.log) || status=1; \
	done; done; exit $$status

# The clock check must fail on a leaf with too many flops
clock-check-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/clocks
	rm -f $(CHECK_OUT)/clocks/bad.rpt
	if FLOW_DIR=$(CHECK_FLOW) CHECK_EDIT=tests/cases/clocks_bad/heavy_leaf.tcl CHECK_DATABASE=$(CHECK_DB) CHECK_MODE_SDC=constraints/func.sdc \
	   CHECK_CORNER=slow CHECK_REPORT=$(CHECK_OUT)/clocks/bad.rpt \
	   $(call run_pnr,scripts/check_clocks.tcl,$(CHECK_OUT)/clocks/bad.log); then \
	  echo "clock check passed a heavy leaf"; exit 1; fi

# SLVT share and core utilization
cell-check: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/cells
	rm -f $(CHECK_OUT)/cells/$(CHECK_STAGE).rpt
	FLOW_DIR=$(CHECK_FLOW) CHECK_DATABASE=$(CHECK_DB) CHECK_REPORT=$(CHECK_OUT)/cells/$(CHECK_STAGE).rpt \
	  $(call run_pnr,scripts/check_cells.tcl,$(CHECK_OUT)/cells/$(CHECK_STAGE).log)

# The cell check must fail on a layout of SLVT cells
cell-check-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)/cells
	rm -f $(CHECK_OUT)/cells/bad.rpt
	if FLOW_DIR=$(CHECK_FLOW) CHECK_EDIT=tests/cases/cells_bad/all_slvt.tcl CHECK_DATABASE=$(CHECK_DB) CHECK_REPORT=$(CHECK_OUT)/cells/bad.rpt \
	   $(call run_pnr,scripts/check_cells.tcl,$(CHECK_OUT)/cells/bad.log); then \
	  echo "cell check passed a layout of SLVT cells"; exit 1; fi

# Everything from a clean checkout to GDS, then the whole sign-off, the
# project's own checks and the hand-off views. Outside CI: the sign-off run
# needs about 30 GB and 90 minutes. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
.PHONY: signoff release
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CPUS ?= 0-14
OWN_CHECKS := layout-check equivalence-check clock-check cell-check netlist-sims views-check lef-check

# One sign-off run with its console output in a log beside its folder:
# $(call signoff_run,OUT,OPTIONS)
signoff_run = mkdir -p build/signoff && taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(DESIGN).toml --out build/signoff/$(1) \
              -D flow=$(B) -j $(SIGNOFF_JOBS) $(2) 2>&1 | tee build/signoff/$(1).log

signoff: layout
	@failed=0; \
	$(call signoff_run,full,$(SIGNOFF_FLAGS)) || failed=1; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: own check $$step failed"; failed=1; }; \
	done; \
	echo "signoff: $$(tail -n 1 build/signoff/full.log)"; exit $$failed

# Release run on the layout that make signoff built. Sign-off compares its
# figures with runs/signoff.csv, which a whole run with --record writes
# first: make signoff SIGNOFF_FLAGS=--record, then commit the file.
release:
	@failed=0; \
	$(call signoff_run,release,--release) || failed=1; \
	echo "release: $$(tail -n 1 build/signoff/release.log)"; exit $$failed

# Bench and gate simulations of the second speed grade on the layout that
# make signoff built: every bench run at agent_clk 0.868 ns and link_clk
# 0.651 ns, on the RTL, the synthesized netlist and the final netlist
.PHONY: gatesim-grade2
comma := ,
GRADE2_AGENT_NS ?= 0.868
GRADE2_LINK_NS ?= 0.651
gatesim-grade2:
	@mkdir -p build/grade2
	python3 scripts/speed_grade.py --agent $(GRADE2_AGENT_NS) --link $(GRADE2_LINK_NS) design.json build/grade2/design.json
	$(call signoff_run,grade2,--only bench$(comma)gatesim -D description=build/grade2/design.json)
	tail -n 1 build/signoff/grade2.log | grep -q '^SIGNOFF PARTIAL'

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
