# The project's own short checks. The top Makefile includes this file after the tools include.

PYTHON ?= python3
FLOW_DIR ?= build/flow
CHECKS_OUT ?= build/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_NETLIST ?= $(FLOW_DIR)/synth/sdb_synth.v

.PHONY: four-state-reset four-state-reset-netlist four-state-reset-final four-state-reset-fails slvt-share slvt-share-fails

# Four-state run from an unknown start through both resets
four-state-reset:
	$(PYTHON) scripts/four_state_reset.py "$(SIM4_COMMAND)" --out $(CHECKS_OUT)/four-state-rtl

four-state-reset-netlist: $(FOUR_STATE_NETLIST)
	$(PYTHON) scripts/four_state_reset.py "$(SIM4_COMMAND) $(SIM4_NETLIST_OPTIONS)" \
	    --out $(CHECKS_OUT)/four-state-netlist --netlist $(FOUR_STATE_NETLIST) --cells $(CELL_MODELS)

# The same run on the routed netlist, whose scan chains are stitched
four-state-reset-final: $(FLOW_DIR)/finish/sdb.odb
	$(PYTHON) scripts/four_state_reset.py "$(SIM4_COMMAND) $(SIM4_NETLIST_OPTIONS)" \
	    --out $(CHECKS_OUT)/four-state-final --netlist $(FLOW_DIR)/route/sdb_final.v --cells $(CELL_MODELS) --stitched \
	    $(if $(FOUR_STATE_ID),--id $(FOUR_STATE_ID))

# The drain's active flag without its reset must leave dens_valid unknown
four-state-reset-fails:
	rm -rf $(CHECKS_OUT)/four-state-bad
	mkdir -p $(CHECKS_OUT)/four-state-bad
	cp -r rtl $(CHECKS_OUT)/four-state-bad/
	patch -s -p1 -d $(CHECKS_OUT)/four-state-bad < tests/cases/four_state_drain_no_reset.patch
	! $(PYTHON) scripts/four_state_reset.py "$(SIM4_COMMAND)" --out $(CHECKS_OUT)/four-state-bad \
	    --rtl-root $(CHECKS_OUT)/four-state-bad > $(CHECKS_OUT)/four-state-bad.log
	grep -E '^unknown: dens_valid in [0-9]+ samples' $(CHECKS_OUT)/four-state-bad.log

# Share of SLVT cells in the placed design
slvt-share: $(FLOW_DIR)/place/sdb.odb
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/place/sdb.def

# Two of seven logic cells SLVT, beside a tap cell and a macro that do not count
slvt-share-fails:
	@mkdir -p $(CHECKS_OUT)
	for design in tests/cases/slvt_share_bad.def tests/cases/slvt_share_bad.v; do \
	  ! $(PYTHON) scripts/slvt_share.py $$design > $(CHECKS_OUT)/slvt_share_bad.log || exit 1; \
	  grep -x 'FAIL  SLVT share 28.57 % (at most 28 %)' $(CHECKS_OUT)/slvt_share_bad.log || exit 1; \
	done

# Register file views without their power, which the sign-off reads in place of the kit's, built with every layout
VIEWS := build/views
.PHONY: register-file-views power-compare power-compare-fails
register-file-views: $(VIEWS)/fakeregfile_128x64.lib $(VIEWS)/fakeregfile_64x64.lib
early finish: register-file-views

$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/register_file_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/register_file_views.py $< $@

# Virus power against the sustained workload's, in total and by group, each by the sign-off's power check on the
# routed layout
POWER_COMPARE_OUT ?= build/power-compare
POWER_JOBS ?= 4
SIGNOFF_CONFIG ?= signoff/sdb.toml
power-compare: $(FLOW_DIR)/finish/sdb.odb register-file-views
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_COMPARE_OUT)/virus -j $(POWER_JOBS) \
	    > $(POWER_COMPARE_OUT)-virus.log
	signoff run $(SIGNOFF_CONFIG) --only power -D workload=sustained --out $(POWER_COMPARE_OUT)/sustained \
	    -j $(POWER_JOBS) > $(POWER_COMPARE_OUT)-sustained.log
	$(PYTHON) scripts/power_compare.py $(POWER_COMPARE_OUT)/virus/report.json \
	    $(POWER_COMPARE_OUT)/sustained/report.json > $(POWER_COMPARE_OUT).txt || (cat $(POWER_COMPARE_OUT).txt; exit 1)
	cat $(POWER_COMPARE_OUT).txt

# The virus averaged over its whole run, reset and idle tail included, falls below the sustained window and
# must fail. These reports carry the total alone, so every group fails too.
power-compare-fails:
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON) scripts/power_compare.py tests/cases/power_compare_bad/virus.json \
	    tests/cases/power_compare_bad/sustained.json > $(CHECKS_OUT)/power_compare_bad.log
	grep -x 'FAIL  virus 69.60 mW above sustained 78.61 mW (0.89 times)' $(CHECKS_OUT)/power_compare_bad.log
	grep -x 'FAIL  clock: a report has no clock_power_mw' $(CHECKS_OUT)/power_compare_bad.log
	grep -x '2 passed, 5 failed' $(CHECKS_OUT)/power_compare_bad.log

# Skew and insertion of every register and register file of each clock on the routed layout
.PHONY: clock-check clock-check-fails
clock-check:
	$(MAKE) clock-report CLOCK_STAGE=finish
	$(PYTHON) scripts/clock_check.py $(FLOW_DIR)/finish/clock.rpt

# Too much skew, two register file pins short and a clock without figures must fail three items
clock-check-fails:
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON) scripts/clock_check.py tests/cases/clock_report_bad.rpt > $(CHECKS_OUT)/clock_check_bad.log
	grep -x '1 passed, 3 failed' $(CHECKS_OUT)/clock_check_bad.log

# Power windows of the virus and sustained runs, from the FIGURE lines that the bench prints
POWER_WINDOW_OUT := build/power-window
BENCH_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/models/*.v)
.PHONY: power-window power-window-check power-window-check-fails
power-window: $(POWER_WINDOW_OUT)/windows.json
	$(PYTHON) scripts/power_window.py write --out $(POWER_WINDOW_OUT)

$(POWER_WINDOW_OUT)/windows.json: $(BENCH_SOURCES) scripts/power_window.py
	$(PYTHON) scripts/power_window.py measure --out $(POWER_WINDOW_OUT)

# The committed windows must be the bench's
power-window-check: $(POWER_WINDOW_OUT)/windows.json
	$(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_OUT)

# A virus file that still holds the window of an older virus must fail on that file alone, and windows measured on
# the released design must not stand for the patched copy's
power-window-check-fails: $(POWER_WINDOW_OUT)/windows.json
	@mkdir -p $(CHECKS_OUT)
	! $(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_OUT) --virus tests/cases/power_window_bad.toml \
	    > $(CHECKS_OUT)/power_window_bad.log
	grep -E '^FAIL  tests/cases/power_window_bad.toml: 401.400 to 1396.000 ns, the bench' $(CHECKS_OUT)/power_window_bad.log
	grep -x '1 passed, 1 failed' $(CHECKS_OUT)/power_window_bad.log
	! $(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_OUT) --design $(ECO_SRC)/design.json \
	    > $(CHECKS_OUT)/power_window_other_design.log
	grep -E '^FAIL  .*windows.json holds the windows of design.json, not of $(ECO_SRC)/design.json' \
	    $(CHECKS_OUT)/power_window_other_design.log
