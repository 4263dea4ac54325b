# Tools of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
VIEW_TOOL  := openroad

# Commands that the flow and its checks call, for a check before a run
TOOL_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(VIEW_TOOL) poppy eqcheck klayout verilator signoff sta yosys-abc z3

# Pin every run to its own cores, at most eight threads
FLOW_THREADS ?= 8
FLOW_CPUS    ?= 0-7
PIN          := taskset -c $(FLOW_CPUS)

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(VIEW_TOOL) -version 2>&1 | head -1)

# Run one synthesis script: $(call run_synth,SCRIPT,LOG)
run_synth = $(PIN) $(SYNTH_TOOL) $(1) 2>&1 | tee $(2)

# Run one layout script, with this tool's hooks: $(call run_pnr,SCRIPT,LOG)
PNR_HOOKS := tools/laypnr_hooks.tcl
run_pnr = FLOW_HOOKS=$(PNR_HOOKS) $(PIN) $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(2)

# Run one picture script, without a display: $(call run_view,SCRIPT,LOG)
run_view = QT_QPA_PLATFORM=offscreen $(PIN) $(VIEW_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) 2>&1 | tee $(2)

# Copy the router's resource and congestion tables from a log into a
# report: $(call congestion_excerpt,LOG,REPORT)
congestion_excerpt = sed -n '/GRT-0053/,/GRT-0014/p' $(1) >> $(2)
