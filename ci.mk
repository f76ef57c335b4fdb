# Checks of every landing, in the order that fails soonest. The README's test command is `make ci`.

SIGNOFF_JOBS ?= 8
CI_OUT ?= build/ci

.PHONY: ci ci-model ci-units ci-function ci-layout ci-checks flow-gate flow-gate-fails

ci: ci-model ci-units ci-function ci-layout ci-checks
	@echo "ci: 5 passed, 0 failed"

# Reference model against its hand-worked cases and the closed form
ci-model:
	$(PYTHON) -m pytest -q -c model/pytest.ini model

# Register crossing bench, the marker barrier run and the committed power windows, each with its bad case
ci-units:
	$(MAKE) regs-unit regs-unit-fails
	$(MAKE) bench-barrier-fails
	$(MAKE) power-window-check power-window-check-fails

# Lock, design, bench, mutants and coverage by the sign-off command
ci-function: register-file-views
	signoff run signoff/sdb.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff-function \
	    -j $(SIGNOFF_JOBS)

# Flow at full size through detailed routing and the GDS, its exit bars, the floorplan and scan targets,
# and the early sign-off on the placed layout
ci-layout:
	$(MAKE) finish
	$(MAKE) flow-gate flow-gate-fails
	cmp $(FLOW_DIR)/floorplan/bumps.toml signoff/sdb_power.toml
	$(MAKE) equiv equiv-fails
	$(MAKE) scan-shift scan-shift-fails
	$(MAKE) clock-check clock-check-fails
	$(MAKE) check-floorplan check-floorplan-routed check-floorplan-fails
	$(MAKE) early SIGNOFF_EARLY=$(CI_OUT)/signoff-early

# Router markers, slack and unrouted nets of the last flow run, against signoff/pending
flow-gate: $(FLOW_DIR)/route/sdb_final.png
	$(PYTHON) scripts/flow_gate.py $(FLOW_DIR)

# The same bars on a run with one of each fault must fail all four
flow-gate-fails:
	! $(PYTHON) scripts/flow_gate.py tests/cases/flow_gate_bad --pending /dev/null > $(FLOW_DIR)/flow_gate_bad.log
	grep -x '0 passed, 4 failed' $(FLOW_DIR)/flow_gate_bad.log

# Own checks: unknown outputs after reset, the SLVT share of the placed layout, and the bad cases of the power
# comparison, the hand-off folder, the port figures, the virus dump's scope and the drop map
ci-checks:
	$(MAKE) four-state-reset four-state-reset-fails
	$(MAKE) slvt-share slvt-share-fails
	$(MAKE) power-compare-fails handoff-fails port-figures-fails virus-scope-fails
	$(MAKE) ir-map-fails
