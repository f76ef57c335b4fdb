# Sign-off of both releases: release 1.0's layout rebuilt to the GDS and views, release 1.1's ECO on it, the
# sign-off command on each configuration, and the own scripts on each layout. Every step runs, and the target
# fails if any of them failed. SIGNOFF_RECORD=--record keeps the figures, --release applies the release bars.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_ECO_OUT ?= build/signoff-eco
SIGNOFF_LOGS ?= build/signoff-logs
SIGNOFF_RUN_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_SCRIPTS := scan-shift-final four-state-reset-final clock-check check-floorplan check-floorplan-routed \
    slvt-share-routed power-compare

.PHONY: signoff signoff-release-run signoff-eco-run signoff-release-scripts signoff-eco-scripts scan-shift-final \
    slvt-share-routed

# The two sign-off runs go side by side, and then the own scripts of both layouts.
signoff:
	$(MAKE) finish views
	$(MAKE) eco
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/status.txt
	$(MAKE) -j 2 --output-sync=target signoff-release-run signoff-eco-run
	$(MAKE) -j 2 --output-sync=target signoff-release-scripts signoff-eco-scripts
	@awk '{ print ($$2 == 0 ? "PASS  " : "FAIL  ") $$1 } $$2 != 0 { failed++ } \
	    END { printf "%d passed, %d failed\n", NR - failed, failed; exit failed > 0 }' $(SIGNOFF_LOGS)/status.txt

# One configuration's run: its verdict line must be SIGNOFF PASS. $(call signoff_run,NAME,OUT)
define signoff_run
	signoff run signoff/$(1).toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD) --out $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	    echo "signoff-run-$(1) $$?" >> $(SIGNOFF_LOGS)/status.txt
	grep -E '^(PASS|FAIL|SKIP|SIGNOFF)' $(SIGNOFF_LOGS)/$(1).log || true
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).log; echo "signoff-pass-$(1) $$?" >> $(SIGNOFF_LOGS)/status.txt
endef

signoff-release-run:
	$(call signoff_run,sdb,$(SIGNOFF_OUT))

signoff-eco-run:
	$(call signoff_run,sdb_eco1,$(SIGNOFF_ECO_OUT))

signoff-release-scripts:
	@for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1; \
	  echo "$$target $$?" >> $(SIGNOFF_LOGS)/status.txt; \
	done

signoff-eco-scripts:
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS_OUT=$(SIGNOFF_LOGS)/eco-checks > $(SIGNOFF_LOGS)/eco-checks.log 2>&1; \
	    echo "eco-checks $$?" >> $(SIGNOFF_LOGS)/status.txt
	cat $(SIGNOFF_LOGS)/eco-checks.log

# Scan shift through every chain of the routed netlist, where hold buffers sit in the chains
SCAN_CHAINS ?= $(FLOW_DIR)/stitch/chains.rpt
scan-shift-final: $(FLOW_DIR)/finish/sdb.odb
	$(PYTHON) scripts/scan_shift/run.py $(FLOW_DIR)/route/sdb_final.v $(SCAN_CHAINS) $(FLOW_DIR)/scan_shift_final

slvt-share-routed: $(FLOW_DIR)/finish/sdb.odb
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/route/sdb_final.def
