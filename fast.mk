# Release 1.2: the 1.5 GHz speed grade of release 1.1. Release 1.1's sources as make eco-src writes them, with a
# design list whose clk_core runs at 666.6 ps, laid out anew under build/fast in release 1.0's outline and pins.
# The flow's stages are release 1.0's, with the grade's settings (flow/settings/fast.tcl).

FAST_DIR ?= build/fast
FAST_PERIOD_PS := 666.6
FAST_PERIOD_NS := 0.6666
FAST_SETTINGS ?= flow/settings/fast.tcl
FAST_STAGES := synth floorplan macros pins taps pdn scan place stitch cts grt drt eco finish
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR) SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" \
    CORE_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_SETTINGS=$(FAST_SETTINGS) PLAN_FROM=$(ECO_START_DIR)

.PHONY: fast fast-src $(addprefix fast-,$(FAST_STAGES)) fast-early fast-views fast-handoff fast-reset-ports fast-path-classes \
    fast-port-figures fast-equiv fast-checks fast-bench fast-virus-vectors fast-ir-map fast-floorplan-picture \
    fast-register-file-margin

# The grade's design list: release 1.1's, with the core clock at the grade's period
fast-src: $(FAST_DIR)/design.json

$(FAST_DIR)/design.json: $(ECO_SRC)/design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py $< $@ --clock clk_core --period-ns $(FAST_PERIOD_NS)

# Each stage of the grade's layout, in release 1.0's outline: make fast-place, fast-grt, fast (to the GDS)
$(addprefix fast-,$(FAST_STAGES)): fast-%: fast-src register-file-views
	$(MAKE) --no-print-directory $(ECO_START_DIR)/floorplan/plan.tcl
	$(FAST_MAKE) $*

fast: fast-finish

# Constraints and taps of the placed grade
fast-early: fast-place
	signoff run signoff/sdb_fast.toml --early $(FAST_DIR)/place/sdb.def --out $(FAST_DIR)/signoff-early

# Hand-off of release 1.2 from the grade's layout, its port figures, the reset's path to the port flags and the
# setup margin for slower register files
FAST_HANDOFF ?= build/handoff-fast
fast-views fast-reset-ports fast-port-figures fast-path-classes fast-floorplan-picture: fast-%: fast
	$(FAST_MAKE) $*

fast-register-file-margin: fast
	$(FAST_MAKE) register-file-margin SIGNOFF_CONFIG=signoff/sdb_fast.toml

fast-handoff: fast
	$(FAST_MAKE) handoff-layout HANDOFF=$(FAST_HANDOFF)

# The virus's port stimulus and window activity on the grade's final netlist, at the grade's period and windows
fast-virus-vectors: fast
	$(PYTHON) scripts/virus_vectors/run.py $(FAST_DIR)/route/sdb_final.v build/virus-vectors-fast \
	    --window signoff/sdb_fast_virus.toml --period-ns $(FAST_PERIOD_NS) --bench $(ECO_SRC)/tb

# Drop map of each rail and its worst instances, from the grade's power and ir checks
FAST_IR_RUN ?= build/so-ir-fast
fast-ir-map: fast
	signoff run signoff/sdb_fast.toml --only power,ir --out $(FAST_IR_RUN) -j $(POWER_JOBS) > $(FAST_IR_RUN).log
	$(FAST_MAKE) ir-map IR_RUN=$(FAST_IR_RUN) IR_LIMITS=signoff/sdb_fast.limits.toml

# Equivalence of the grade's final netlist and release 1.1's RTL, with the SLVT views that its cells need
fast-equiv: fast
	$(FAST_MAKE) equiv EQUIV_VTS="RVT LVT SLVT" EQUIV_FLOP_VTS="RVT SLVT"

# The locked bench on release 1.1's sources at the grade's period, with the lag check of SATURATED
fast-bench: fast-src
	python3 $(ECO_SRC)/tb/run_bench.py verilator --design $(FAST_DIR)/design.json --out $(BENCH_OUT)/fast \
	    --jobs $(BENCH_JOBS) $(ECO_LAG_CHECK)

# The own checks of the sign-off on the grade's layout. Every check runs, and the target fails if any failed.
FAST_CHECKS := scan-shift-final four-state-reset-final clock-check check-floorplan check-floorplan-routed \
    slvt-share-routed power-compare reset-ports power-window-check-fast
FAST_CHECKS_OUT ?= $(FAST_DIR)/checks
fast-checks: fast
	@mkdir -p $(FAST_CHECKS_OUT)
	@rm -f $(FAST_CHECKS_OUT)/status.txt
	@for target in $(FAST_CHECKS); do \
	  $(FAST_MAKE) $$target SIGNOFF_CONFIG=signoff/sdb_fast.toml CHECKS_OUT=$(FAST_CHECKS_OUT) \
	    POWER_COMPARE_OUT=$(FAST_DIR)/power-compare > $(FAST_CHECKS_OUT)/$$target.log 2>&1; \
	  echo "$$target $$?" >> $(FAST_CHECKS_OUT)/status.txt; \
	done
	$(PYTHON) scripts/step_status.py $(FAST_CHECKS_OUT)/status.txt --config sdb_fast

# Power windows of the grade's virus and sustained runs at its own period, written into or checked against its
# sign-off files
POWER_WINDOW_FAST_OUT := build/power-window-fast
FAST_WINDOWS := --design $(FAST_DIR)/design.json --virus signoff/sdb_fast_virus.toml \
    --sustained signoff/sdb_fast_sustained.toml --rule "make power-window-fast"
.PHONY: power-window-fast power-window-check-fast

power-window-fast: $(POWER_WINDOW_FAST_OUT)/windows.json
	$(PYTHON) scripts/power_window.py write --out $(POWER_WINDOW_FAST_OUT) $(FAST_WINDOWS)

power-window-check-fast: $(POWER_WINDOW_FAST_OUT)/windows.json
	$(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_FAST_OUT) $(FAST_WINDOWS)

$(POWER_WINDOW_FAST_OUT)/windows.json: $(FAST_DIR)/design.json scripts/power_window.py
	$(PYTHON) scripts/power_window.py measure --out $(POWER_WINDOW_FAST_OUT) --design $(FAST_DIR)/design.json
