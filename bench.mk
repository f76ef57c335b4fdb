# Testbench runs. The top Makefile includes this file.
#
# The four-state simulator's command line comes from the tools include:
# SIM4_COMMAND runs a file list with +plusargs, SIM4_RANDOM_START adds a random
# start state of the design for seed $(1).

BENCH_OUT := build/bench
BENCH_JOBS ?= 3
BENCH_RANDOM_SEEDS ?= 1 2 3
BENCH_RANDOM_RUNS ?= test=resets test=apb test=random test=latency

.PHONY: bench bench-four-state bench-pipes1 bench-random-start bench-barrier-fails regs-unit regs-unit-fails

# every run in Verilator, as sign-off builds the bench
bench:
	python3 tb/run_bench.py verilator --out $(BENCH_OUT)/verilator --jobs $(BENCH_JOBS)

# the bench built with one shot pipe
bench-pipes1:
	python3 tb/run_bench.py verilator --out $(BENCH_OUT)/pipes1 --jobs $(BENCH_JOBS) --define SDB_PIPES=1

# every run in four states
bench-four-state:
	test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set"; exit 1; }
	python3 tb/run_bench.py "$(SIM4_COMMAND)" --out $(BENCH_OUT)/four-state --jobs $(BENCH_JOBS)

# the reset runs from random start states of the design
bench-random-start:
	test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set"; exit 1; }
	set -e; for seed in $(BENCH_RANDOM_SEEDS); do \
	  python3 tb/run_bench.py "$(SIM4_COMMAND) $(call SIM4_RANDOM_START,$$seed)" \
	    --out $(BENCH_OUT)/random-start-$$seed --jobs $(BENCH_JOBS) \
	    $(addprefix --only ,$(BENCH_RANDOM_RUNS)); \
	done

# A barrier that lets a pipe pass its marker on its own credits must leave the last tile undrained
bench-barrier-fails:
	test -n "$(SIM4_COMMAND)" || { echo "SIM4_COMMAND is not set"; exit 1; }
	rm -rf $(BENCH_OUT)/barrier-bad
	mkdir -p $(BENCH_OUT)/barrier-bad
	cp -r rtl $(BENCH_OUT)/barrier-bad/
	patch -s -p1 -d $(BENCH_OUT)/barrier-bad < tests/cases/marker_barrier_own_credits.patch
	! python3 tb/run_bench.py "$(SIM4_COMMAND)" --out $(BENCH_OUT)/barrier-bad/four-state --jobs 1 \
	    --only test=ready_stress --rtl-root $(BENCH_OUT)/barrier-bad/rtl > $(BENCH_OUT)/barrier-bad.log
	grep -E 'marker barrier: not idle after [0-9]+ cycles' $(BENCH_OUT)/barrier-bad/four-state/logs/test-ready_stress.log

# Register crossing unit bench with its reset sweeps, in Verilator
regs-unit:
	REGS_OUT=$(BENCH_OUT)/regs tests/unit/regs/run.sh

# With the foreign reset through a plain two-flop synchronizer and no further toggle stages, the
# sweeps must find a read that completes with a stale word and no pslverr
regs-unit-fails:
	rm -rf $(BENCH_OUT)/regs-bad
	mkdir -p $(BENCH_OUT)/regs-bad
	cp -r rtl $(BENCH_OUT)/regs-bad/
	patch -s -p1 -d $(BENCH_OUT)/regs-bad < tests/cases/regs_plain_foreign_reset_sync.patch
	! REGS_OUT=$(BENCH_OUT)/regs-bad/bench REGS_RTL=$(BENCH_OUT)/regs-bad/rtl tests/unit/regs/run.sh \
	    > $(BENCH_OUT)/regs-bad.log
	grep -m 3 -E '^FAIL .* core reset at .* read completes with ' $(BENCH_OUT)/regs-bad/bench/run.log
