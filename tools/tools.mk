# Tools of the flow, and the rules that run them
# Every tool run is pinned to 8 threads, so that runs repeat and the machine stays shared.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_THREADS := 8

# Four-state simulation of the bench: a file list and plusargs follow; a random start state for a seed
SIM4_COMMAND := $(SIM) sim --seed 1
SIM4_RANDOM_START = --two-state=random:$(1) --two-state-module sdb
# Gate-level runs: the kit's cells without their path delays and timing checks
SIM4_NETLIST_OPTIONS := -nospecify

# Synthesis
$(FLOW_DIR)/synth/sdb_synth.v: $(FLOW_DIR)/synth/inputs.sha
	$(SYNTH) tools/synth.tcl $(FLOW_DIR)/synth $(PIPES) $(SYNTH_SOURCES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(FLOW_DIR)/synth/synth.log

# Layout stages, each from the database of the one before
$(FLOW_DIR)/%/sdb.odb: $(FLOW_DIR)/%/inputs.sha
	FLOW_DIR=$(FLOW_DIR) $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/$*.tcl > $(FLOW_DIR)/$*/$*.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/$*/$*.log; exit 1)
	grep -E '^(macros|scan|Design area|\[ERROR)' $(FLOW_DIR)/$*/$*.log | tail -5 || true

# Reports on a saved stage that write no database
$(FLOW_DIR)/ir/ir.rpt: $(FLOW_DIR)/ir/inputs.sha
	FLOW_DIR=$(FLOW_DIR) $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/ir.tcl > $(FLOW_DIR)/ir/ir.log 2>&1 \
	    || (tail -30 $(FLOW_DIR)/ir/ir.log; exit 1)
	grep -E '^(########|Supply|Worst|Average|Percentage|Total)|PSM-00(40|21)' $(FLOW_DIR)/ir/ir.log > $@
	cat $@

# Clock report of a saved stage
$(FLOW_DIR)/%/clock.rpt: $(FLOW_DIR)/%/sdb.odb flow/clock_report.tcl
	STAGE=$* FLOW_DIR=$(FLOW_DIR) $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/clock_report.tcl \
	    > $(FLOW_DIR)/$*/clock_report.log 2>&1 || (tail -30 $(FLOW_DIR)/$*/clock_report.log; exit 1)
	cat $@
