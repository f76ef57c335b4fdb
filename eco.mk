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

# Reference model of the patched copy against its hand-worked counts. Its tests read the project's test cases.
.PHONY: eco-model
eco-model: eco-src
	ln -sfn $(CURDIR)/tests $(ECO_SRC)/tests
	$(PYTHON) -m pytest -q -c $(ECO_SRC)/model/pytest.ini $(ECO_SRC)/model

# The patched bench on the patched copy: every run in Verilator, as the sign-off builds it, and in four states
ECO_BENCH_OUT := $(BENCH_OUT)/eco
.PHONY: bench-eco bench-eco-four-state bench-eco-fails

bench-eco: eco-src
	python3 $(ECO_SRC)/tb/run_bench.py verilator --design $(ECO_SRC)/design.json --out $(ECO_BENCH_OUT)/verilator \
	    --jobs $(BENCH_JOBS)

bench-eco-four-state: eco-src
	test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set"; exit 1; }
	python3 $(ECO_SRC)/tb/run_bench.py "$(SIM4_COMMAND)" --design $(ECO_SRC)/design.json \
	    --out $(ECO_BENCH_OUT)/four-state --jobs $(BENCH_JOBS)

# With lane 3 of every bank left out of the count, the saturation case must come out short
bench-eco-fails: eco-src
	test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set"; exit 1; }
	rm -rf $(ECO_BENCH_OUT)/lane-bad
	$(PYTHON) scripts/eco_copy.py $(ECO_BENCH_OUT)/lane-bad/src $(ECO_PATCHES) tests/cases/saturated_lane_missed.patch \
	    > $(ECO_BENCH_OUT)/lane-bad.log
	! python3 $(ECO_BENCH_OUT)/lane-bad/src/tb/run_bench.py "$(SIM4_COMMAND)" \
	    --design $(ECO_BENCH_OUT)/lane-bad/src/design.json --out $(ECO_BENCH_OUT)/lane-bad/four-state --jobs 1 \
	    --only test=saturation >> $(ECO_BENCH_OUT)/lane-bad.log
	grep -E 'BENCH FAIL: .*SATURATED after the saturation case: read 0x[0-9a-f]{8}, expected 0x000002dc' \
	    $(ECO_BENCH_OUT)/lane-bad/four-state/logs/test-saturation.log
