#!/usr/bin/env bash
# Builds and runs the core bench under Verilator at both pipe counts; build folder build/core/bench.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="$root/build/core/bench"
mkdir -p "$out"
for pipes in 2 1; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --timescale 1ps/1ps --top-module sdb_core_tb -GPIPES=$pipes -GCASES="\"$root/tests/cases\"" \
    --Mdir "$out/pipes$pipes" -o sim \
    "$root"/rtl/*.sv "$root"/tb/models/*.v "$root/tests/unit/core/sdb_core_tb.sv" \
    > "$out/build_pipes$pipes.log" 2>&1 || { tail -30 "$out/build_pipes$pipes.log"; exit 1; }
  "$out/pipes$pipes/sim" +verilator+seed+$pipes | tee "$out/run_pipes$pipes.log"
done
