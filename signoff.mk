# Sign-off of the level: the layout to GDS, the sign-off command, and the own scripts on the final layout.
# Every step runs, and the target fails if any of them failed. SIGNOFF_RECORD=--record keeps the figures.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_RUN_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_SCRIPTS := scan-shift-final four-state-reset-final clock-check check-floorplan check-floorplan-routed \
    slvt-share-routed power-compare

.PHONY: signoff scan-shift-final slvt-share-routed

signoff:
	$(MAKE) finish views
	@mkdir -p $(SIGNOFF_OUT)-logs
	@rm -f $(SIGNOFF_OUT)-logs/status.txt
	signoff run signoff/sdb.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_OUT)-logs/signoff.log 2>&1; echo "signoff-run $$?" >> $(SIGNOFF_OUT)-logs/status.txt
	grep -E '^(PASS|FAIL|SKIP|SIGNOFF)' $(SIGNOFF_OUT)-logs/signoff.log || true
	@for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_OUT)-logs/$$target.log 2>&1; \
	  echo "$$target $$?" >> $(SIGNOFF_OUT)-logs/status.txt; \
	done
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)-logs/signoff.log || echo "signoff-pass-line 1" >> $(SIGNOFF_OUT)-logs/status.txt
	@awk '{ print ($$2 == 0 ? "PASS  " : "FAIL  ") $$1 } $$2 != 0 { failed++ } \
	    END { printf "%d passed, %d failed\n", NR - failed, failed; exit failed > 0 }' $(SIGNOFF_OUT)-logs/status.txt

# Scan shift through every chain of the routed netlist, where hold buffers sit in the chains
SCAN_CHAINS ?= $(FLOW_DIR)/stitch/chains.rpt
scan-shift-final: $(FLOW_DIR)/finish/sdb.odb
	$(PYTHON) scripts/scan_shift/run.py $(FLOW_DIR)/route/sdb_final.v $(SCAN_CHAINS) $(FLOW_DIR)/scan_shift_final

slvt-share-routed: $(FLOW_DIR)/finish/sdb.odb
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/route/sdb_final.def
