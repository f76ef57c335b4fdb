# Release 1.1: the patched copy of release 1.0's sources, which the ECO starts from.
# rtl/, design.json and the release bench stay as released; eco/*.patch applies to a copy under build/.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/models/*.v model/*.py model/*.ini))

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/src.sha: $(ECO_RELEASED) $(ECO_PATCHES) scripts/eco_copy.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	$(PYTHON) scripts/eco_copy.py $(ECO_SRC) $(ECO_PATCHES)

# Start database: release 1.0's routed layout, which make rebuilds from the released sources
ECO_START_DIR ?= build/flow
.PHONY: start-check start-check-fails

start-check: $(ECO_START_DIR)/finish/sdb.odb
	$(PYTHON) eco/start_check.py eco/release-1.0.sha256 --def $(ECO_START_DIR)/route/sdb_final.def

# A copy of that DEF with one cell moved by a site must fail
start-check-fails: $(ECO_START_DIR)/finish/sdb.odb
	@mkdir -p $(ECO_DIR)
	$(PYTHON) tests/cases/start_moved_cell.py $(ECO_START_DIR)/route/sdb_final.def $(ECO_DIR)/start_moved_cell.def
	! $(PYTHON) eco/start_check.py eco/release-1.0.sha256 --def $(ECO_DIR)/start_moved_cell.def \
	    > $(ECO_DIR)/start_moved_cell.log
	grep -E '^FAIL  $(ECO_DIR)/start_moved_cell.def sha256 [0-9a-f]{64}, recorded 149d35c1' $(ECO_DIR)/start_moved_cell.log

# Synthesis of the patched copy by the release's own rule and script, so that registers keep their names
.PHONY: eco-synth
ECO_SYNTH_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" $(ECO_DIR)/synth/sdb_synth.v

