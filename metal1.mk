# Release 1.3: the first metal-only change sdb_metal1 on the spare-cell base's routed database. Pins of existing
# cells are reconnected and the touched nets routed again on M2 to M5, with every other wire held (eco/metal/).

METAL1_DIR ?= build/metal1
METAL1_START_DIR ?= build/spare
METAL1_SETTINGS ?= flow/settings/spare.tcl
METAL1_START_HASH ?= eco/metal1/spare.sha256
METAL1_BASE ?= spare
METAL1_RECONNECT ?= $(METAL1_DIR)/change/reconnect.txt
METAL1_MASKS := M2 M3 M4 M5 V1 V2 V3 V4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
METAL1_SESSION = FLOW_DIR=$(METAL1_DIR) SDB_FLOW_SETTINGS=$(METAL1_SETTINGS)

.PHONY: metal1 metal1-start-check mask-compare mask-compare-fails metal1-equiv metal-dry-run

# The base's routed DEF, as make rebuilds it, against its recorded hash
metal1-start-check: $(METAL1_BASE)
	$(PYTHON) eco/start_check.py $(METAL1_START_HASH) --def $(METAL1_START_DIR)/route/sdb_final.def

# The change to its GDS and picture. The flow's finish stage writes the views from the change's database. Nothing
# moved, so it places no filler, and its DEF is the spliced one byte for byte.
METAL1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(METAL1_DIR) CORE_PERIOD_PS=$(FAST_PERIOD_PS) \
    FLOW_SETTINGS=$(METAL1_SETTINGS)
metal1: metal1-start-check
	@mkdir -p $(METAL1_DIR)/floorplan
	cp $(METAL1_START_DIR)/floorplan/plan.json $(METAL1_START_DIR)/floorplan/plan.tcl $(METAL1_DIR)/floorplan/
	$(METAL1_MAKE) finish
	cmp $(METAL1_DIR)/change/patched.def $(METAL1_DIR)/route/sdb_final.def

# The change's reconnections: the ID pairs, the spares chosen for STATUS bit 6 and the cut, from the base's database
$(METAL1_DIR)/change/reconnect.txt: $(METAL1_START_DIR)/finish/sdb.odb eco/metal1/design.tcl flow/platform.tcl
	@mkdir -p $(@D)
	METAL_START_ODB=$(METAL1_START_DIR)/finish/sdb.odb $(METAL1_SESSION) $(PNR_SCRIPT) eco/metal1/design.tcl \
	    > $(@D)/design.log 2>&1 || (tail -20 $(@D)/design.log; exit 1)
	grep '^design:' $(@D)/design.log

metal1_inputs = $(METAL1_START_DIR)/route/sdb_final.def $(METAL1_START_DIR)/finish/sdb.odb $(METAL1_RECONNECT) \
    eco/metal/held.tcl eco/metal/route.tcl eco/metal/splice.py eco/metal/database.tcl flow/platform.tcl \
    flow/settings.tcl $(METAL1_SETTINGS)

$(METAL1_DIR)/change/inputs.sha: $(METAL1_RECONNECT) FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(metal1_inputs) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Reconnections on the base's DEF, the touched nets routed around the held ones, their wiring put back into the
# base's DEF, and the database of that DEF in place of the flow's post-route repair
$(METAL1_DIR)/eco/sdb.odb: $(METAL1_DIR)/change/inputs.sha
	@mkdir -p $(@D)
	METAL_START_ODB=$(METAL1_START_DIR)/finish/sdb.odb $(METAL1_SESSION) $(PNR_SCRIPT) eco/metal/held.tcl \
	    > $(METAL1_DIR)/change/held.log 2>&1 || (tail -20 $(METAL1_DIR)/change/held.log; exit 1)
	METAL_START_DEF=$(METAL1_START_DIR)/route/sdb_final.def METAL_RECONNECT=$(METAL1_RECONNECT) $(METAL1_SESSION) \
	    /usr/bin/time -f 'metal: route session %e s, %M kB' $(PNR_SCRIPT) eco/metal/route.tcl \
	    > $(METAL1_DIR)/change/route.log 2>&1 || (tail -30 $(METAL1_DIR)/change/route.log; exit 1)
	grep '^metal:' $(METAL1_DIR)/change/route.log
	$(PYTHON) eco/metal/splice.py $(METAL1_START_DIR)/route/sdb_final.def $(METAL1_DIR)/change/routed.def \
	    $(METAL1_DIR)/change/touched.txt $(METAL1_DIR)/change/patched.def
	$(METAL1_SESSION) $(PNR_SCRIPT) eco/metal/database.tcl > $(@D)/database.log 2>&1 \
	    || (tail -20 $(@D)/database.log; exit 1)
	grep '^metal:' $(@D)/database.log

# Masks of the change against the base's, layer by layer: only M2 to M5 and V1 to V4 may differ
mask-compare: metal1
	$(KLAYOUT_PYTHON) scripts/mask_compare.py $(METAL1_START_DIR)/route/sdb_final.gds $(METAL1_DIR)/route/sdb_final.gds \
	    --masks $(METAL1_MASKS) --list $(METAL1_DIR)/route/masks.txt > $(METAL1_DIR)/route/mask_compare.rpt \
	    || (cat $(METAL1_DIR)/route/mask_compare.rpt; exit 1)
	tail -2 $(METAL1_DIR)/route/mask_compare.rpt

# Two bad cases must fail: the base's GDS with one inverter moved by a site, on the base layers and M1, and with one
# via onto a cell pin moved 9 nm, whose pad then overhangs the pin, on M1 alone
METAL1_MOVED := $(METAL1_DIR)/moved
METAL1_PAD := $(METAL1_DIR)/pad
mask-compare-fails: $(METAL1_BASE)
	@mkdir -p $(METAL1_MOVED) $(METAL1_PAD)
	$(PYTHON) tests/cases/start_moved_cell.py $(METAL1_START_DIR)/route/sdb_final.def $(METAL1_MOVED)/sdb_final.def INVx
	$(PYTHON) tests/cases/via_pad_moved.py $(METAL1_START_DIR)/route/sdb_final.def $(METAL1_PAD)/sdb_final.def
	for case in $(METAL1_MOVED) $(METAL1_PAD); do \
	  klayout -zz -r flow/gds.py -rd def_file=$$case/sdb_final.def -rd gds_file=$$case/sdb_final.gds > $$case/gds.log 2>&1 \
	    || { tail -20 $$case/gds.log; exit 1; }; \
	  ! $(KLAYOUT_PYTHON) scripts/mask_compare.py $(METAL1_START_DIR)/route/sdb_final.gds $$case/sdb_final.gds \
	    --masks $(METAL1_MASKS) > $$case/mask_compare.log || exit 1; \
	done
	grep -xE 'FAIL  base layers differ: well fin GATE GCut Active Nselect Pselect LIG LISD V0 SDT( SLVT| LVT)? BOUNDARY' \
	    $(METAL1_MOVED)/mask_compare.log
	grep -x 'FAIL  metal masks outside $(METAL1_MASKS) differ: M1' $(METAL1_MOVED)/mask_compare.log
	grep -x 'FAIL  metal masks outside $(METAL1_MASKS) differ: M1' $(METAL1_PAD)/mask_compare.log
	! grep -x 'FAIL  base layers.*' $(METAL1_PAD)/mask_compare.log

# Equivalence of the change's netlist and the patched RTL, by the release's own rule on the change's folder. The
# RTL names the ID pairs' tie cells, so the reference reads their library too.
METAL1_EQUIV_REFERENCE = $(EQUIV_REFERENCE_LIBRARIES) $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
metal1-equiv: metal1 metal1-synth
	$(METAL1_MAKE) SYNTH_SOURCES="$(METAL1_SYNTH_SOURCES)" equiv EQUIV_VTS="RVT LVT SLVT" EQUIV_FLOP_VTS="RVT SLVT" \
	    EQUIV_REFERENCE_LIBRARIES="$(METAL1_EQUIV_REFERENCE)"

# Dry run of the machinery on the 1.5 GHz grade's routed layout: a few loads of tie-high nets moved to the nearest
# other tie-high cell, which leaves the function as it was
METAL_DRY_DIR ?= build/metal-dry
METAL_DRY_BASE ?= fast
metal-dry-run:
	@mkdir -p $(METAL_DRY_DIR)
	$(MAKE) --no-print-directory mask-compare METAL1_DIR=$(METAL_DRY_DIR) METAL1_START_DIR=$(FAST_DIR) \
	    METAL1_SETTINGS=$(FAST_SETTINGS) METAL1_START_HASH=eco/metal/release-1.2.sha256 METAL1_BASE=$(METAL_DRY_BASE) \
	    METAL1_RECONNECT=$(METAL_DRY_DIR)/reconnect.txt

$(METAL_DRY_DIR)/reconnect.txt: $(FAST_DIR)/route/sdb_final.def tests/cases/metal_tie_loads.py
	$(PYTHON) tests/cases/metal_tie_loads.py $< $@

# The own checks of the sign-off on the change's layout: scan shift through the base's chains and the four-state
# reset on the change's routed netlist, the clock, floorplan, SLVT and reset checks, and the mask comparison. Every
# check runs, and the target fails if any failed.
METAL1_CHECKS := scan-shift-final four-state-reset-final clock-check check-floorplan-routed slvt-share-routed \
    power-compare reset-ports mask-compare power-window-check-metal1
METAL1_CHECKS_OUT ?= $(METAL1_DIR)/checks
.PHONY: metal1-checks metal1-handoff
metal1-checks: metal1
	@mkdir -p $(METAL1_CHECKS_OUT)
	@rm -f $(METAL1_CHECKS_OUT)/status.txt
	@for target in $(METAL1_CHECKS); do \
	  $(METAL1_MAKE) $$target SCAN_CHAINS=$(METAL1_START_DIR)/stitch/chains.rpt CHECKS_OUT=$(METAL1_CHECKS_OUT) \
	    SIGNOFF_CONFIG=signoff/sdb_metal1.toml POWER_COMPARE_OUT=$(METAL1_DIR)/power-compare FOUR_STATE_ID=$(METAL1_ID) \
	    > $(METAL1_CHECKS_OUT)/$$target.log 2>&1; \
	  echo "$$target $$?" >> $(METAL1_CHECKS_OUT)/status.txt; \
	done
	$(PYTHON) scripts/step_status.py $(METAL1_CHECKS_OUT)/status.txt --config sdb_metal1

# Hand-off of the change, with the list of the masks that it alters for the mask order
METAL1_HANDOFF ?= build/handoff-metal1
metal1-handoff: mask-compare
	$(METAL1_MAKE) handoff-layout HANDOFF=$(METAL1_HANDOFF) HANDOFF_OPTIONS="--masks $(METAL1_DIR)/route/masks.txt"

# The grade's power windows, which the change's sign-off takes, against the change's own bench at 666.6 ps
POWER_WINDOW_METAL1_OUT := build/power-window-metal1
.PHONY: power-window-check-metal1
power-window-check-metal1: $(POWER_WINDOW_METAL1_OUT)/windows.json
	$(PYTHON) scripts/power_window.py check --out $(POWER_WINDOW_METAL1_OUT) \
	    $(FAST_WINDOWS:$(FAST_DIR)/design.json=$(METAL1_DIR)/design.json)

$(POWER_WINDOW_METAL1_OUT)/windows.json: $(METAL1_DIR)/design.json scripts/power_window.py
	$(PYTHON) scripts/power_window.py measure --out $(POWER_WINDOW_METAL1_OUT) --design $(METAL1_DIR)/design.json

# The change's floorplan: its rerouted wires and the spare and tie cells that it reconnects
.PHONY: metal1-floorplan-picture
metal1-floorplan-picture: metal1
	$(PYTHON) flow/floorplan_picture.py $(METAL1_DIR)/route/sdb_final.def $(METAL1_START_DIR)/floorplan/plan.json \
	    $(METAL1_DIR)/route/sdb_floorplan.png --change $(METAL1_DIR)/change
