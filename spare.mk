# Release 1.3: the spare-cell base sdb_spare. The base's sources (make spare-src) laid out anew under build/spare
# in release 1.0's outline and pins, with the 1.5 GHz grade's settings and the spare stage (flow/settings/spare.tcl).

SPARE_DIR ?= build/spare
SPARE_PERIOD_PS := 666.6
SPARE_SETTINGS ?= flow/settings/spare.tcl
SPARE_SOURCES ?= spare-src
SPARE_STAGES := floorplan macros pins taps pdn scan place stitch cts grt drt eco finish
SPARE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_DIR) SYNTH_SOURCES="$(SPARE_SYNTH_SOURCES)" \
    CORE_PERIOD_PS=$(SPARE_PERIOD_PS) FLOW_SETTINGS=$(SPARE_SETTINGS) PLAN_FROM=$(ECO_START_DIR)

.PHONY: spare $(addprefix spare-,$(SPARE_STAGES)) spare-reset-ports spare-path-classes spare-floorplan-picture \
    spare-equiv spare-check spare-check-fails spare-checks

# Each stage of the base's layout: make spare-place, spare-grt, spare (to the GDS)
$(addprefix spare-,$(SPARE_STAGES)): spare-%: $(SPARE_SOURCES) register-file-views
	$(MAKE) --no-print-directory $(ECO_START_DIR)/floorplan/plan.tcl
	$(SPARE_MAKE) $*

spare: spare-finish

spare-reset-ports spare-path-classes spare-floorplan-picture: spare-%: spare
	$(SPARE_MAKE) $*

# Equivalence of the base's final netlist and release 1.1's RTL, with the SLVT views that its cells need. The rule
# has a folder of its own, and its reference comes from release 1.1's sources while the base's synthesis stays.
SPARE_EQUIV := $(SPARE_DIR)/equiv_final
spare-equiv: spare eco-src
	$(MAKE) --no-print-directory $(SPARE_EQUIV)/proof.txt EQUIV_VTS="RVT LVT SLVT" EQUIV_FLOP_VTS="RVT SLVT"

$(SPARE_EQUIV)/proof.txt: FLOW_DIR = $(SPARE_DIR)
$(SPARE_EQUIV)/proof.txt: SYNTH_SOURCES = $(ECO_SYNTH_SOURCES)
$(SPARE_EQUIV)/proof.txt: $(SPARE_DIR)/route/sdb_final.v $(ECO_SRC)/design.json tools/equiv.yaml tools/equiv_netlist.py
	@rm -f $@ $(@D)/report.json
	$(call equiv_prepare,$(@D),$<)
	cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	grep Verdict $(@D)/run.log > $@
	cat $@

# Spares by cluster and type, their reach, their chains and the layers of the nets that a metal change may touch
spare-check: spare
	$(PYTHON) scripts/spare_check.py $(SPARE_DIR)/route/sdb_final.def $(SPARE_DIR)/stitch/chains.rpt $(SPARE_SETTINGS)

# A small layout whose south-west cluster is left out must fail on the cluster count and on the reach alone
spare-check-fails:
	@mkdir -p $(CHECKS_OUT)/spare_bad
	$(PYTHON) tests/cases/spare_cluster_removed.py $(SPARE_SETTINGS) $(CHECKS_OUT)/spare_bad
	! $(PYTHON) scripts/spare_check.py $(CHECKS_OUT)/spare_bad/sdb.def $(CHECKS_OUT)/spare_bad/chains.rpt \
	    $(SPARE_SETTINGS) > $(CHECKS_OUT)/spare_bad.log
	grep -x 'FAIL  5 spare clusters, one on each of 6 grid points' $(CHECKS_OUT)/spare_bad.log
	grep -x 'FAIL  largest distance to a spare 43.7 um, from the cell at 1.2 1.3 um (at most 25 um)' \
	    $(CHECKS_OUT)/spare_bad.log
	grep -x '2 failed' $(CHECKS_OUT)/spare_bad.log

# The own checks of the sign-off on the base's layout. Every check runs, and the target fails if any failed.
SPARE_CHECKS := scan-shift-final four-state-reset-final clock-check check-floorplan check-floorplan-routed \
    slvt-share-routed power-compare reset-ports spare-check power-window-check-spare
SPARE_CHECKS_OUT ?= $(SPARE_DIR)/checks
spare-checks: spare
	@mkdir -p $(SPARE_CHECKS_OUT)
	@rm -f $(SPARE_CHECKS_OUT)/status.txt
	@for target in $(SPARE_CHECKS); do \
	  $(SPARE_MAKE) $$target CHECKS_OUT=$(SPARE_CHECKS_OUT) SIGNOFF_CONFIG=signoff/sdb_spare.toml \
	    POWER_COMPARE_OUT=$(SPARE_DIR)/power-compare > $(SPARE_CHECKS_OUT)/$$target.log 2>&1; \
	  echo "$$target $$?" >> $(SPARE_CHECKS_OUT)/status.txt; \
	done
	$(PYTHON) scripts/step_status.py $(SPARE_CHECKS_OUT)/status.txt --config sdb_spare

# Constraints and taps of the placed base
.PHONY: spare-early spare-handoff
spare-early: spare-place
	signoff run signoff/sdb_spare.toml --early $(SPARE_DIR)/place/sdb.def --out $(SPARE_DIR)/signoff-early

# Hand-off of the base: database, GDS, DEF, LEF, netlist, Liberty and SPEF of each corner, each mode's SDC
SPARE_HANDOFF ?= build/handoff-spare
spare-handoff: spare
	$(SPARE_MAKE) handoff-layout HANDOFF=$(SPARE_HANDOFF)

# The grade's power windows, which the base's sign-off takes, against the base's own bench at 666.6 ps
POWER_WINDOW_SPARE_OUT := build/power-window-spare
.PHONY: power-window-check-spare
power-window-check-spare: $(POWER_WINDOW_SPARE_OUT)/windows.json
	$(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_SPARE_OUT) $(FAST_WINDOWS:$(FAST_DIR)/design.json=$(SPARE_DIR)/design.json)

$(POWER_WINDOW_SPARE_OUT)/windows.json: $(SPARE_DIR)/design.json scripts/power_window.py
	$(PYTHON) scripts/power_window.py measure --out $(POWER_WINDOW_SPARE_OUT) --design $(SPARE_DIR)/design.json
