#!/usr/bin/env bash
# Builds and runs the register crossing bench under Verilator.
# REGS_OUT sets the build folder, REGS_RTL a folder of RTL to take instead of rtl/, REGS_JOBS the
# compile jobs, REGS_SEED the seed and REGS_ARGS further plusargs.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${REGS_OUT:-$root/build/regs/bench}"
rtl="${REGS_RTL:-$root/rtl}"
seed="${REGS_SEED:-1}"
mkdir -p "$out"

sources=()
while read -r path; do
  case "$path" in
    rtl/*) sources+=("$rtl/${path#rtl/}") ;;
    ?*) sources+=("$root/$path") ;;
  esac
done < "$root/tests/unit/regs/files.f"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "${REGS_JOBS:-3}" \
  --timescale 1ps/1ps --top-module tb --Mdir "$out/obj" -o sim "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

start=$(date +%s)
"$out/obj/sim" +verilator+seed+"$seed" +seed="$seed" ${REGS_ARGS:-} > "$out/run.log" 2>&1 || true
grep -E '^(RESULT|FAIL)' "$out/run.log" | head -60
echo "simulation took $(( $(date +%s) - start )) s, log $out/run.log"
grep -q '^RESULT PASS checks' "$out/run.log"
