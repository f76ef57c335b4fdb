#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a stitched netlist in Verilator and compares scan_out."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODELS = ["ICGx1_ASAP7_75t_R.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v"]
LIBRARY_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA"]


def liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
    for vt in ("RVT", "LVT"):
        for group in LIBRARY_GROUPS:
            files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))
    return files


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitch stage")
    parser.add_argument("work")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Cell models from the Liberty functions; the clock gate and the register files have their own
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"))
    modeled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    modeled |= {name[:-2] for name in MODELS}

    # Cells without a model must be ones without pins, as taps are.
    netlist = open(args.netlist).read()
    stubs = []
    for master in sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", netlist, re.M)) - modeled):
        stubs.append(f"module {master}();\nendmodule\n")
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\.", netlist, re.M))
    missing = used - modeled
    if missing:
        sys.exit(f"scan_shift: no model for {sorted(missing)}")
    stub_file = os.path.join(work, "stubs.v")
    open(stub_file, "w").write("".join(stubs))

    # Lengths and inversions, one chain a line
    lengths = os.path.join(work, "chains.txt")
    with open(lengths, "w") as out:
        for line in open(args.chains):
            words = line.split()
            if words and words[0].isdigit():
                out.write(f"{words[0]} {words[2]} {words[3]}\n")

    sources = [os.path.join(HERE, "scan_shift_tb.sv"), os.path.abspath(args.netlist), cells, stub_file]
    sources += [os.path.join(ROOT, "tb", "models", name) for name in MODELS]
    run(["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj")] + sources,
        os.path.join(work, "build.log"))
    log = os.path.join(work, "shift.log")
    run([os.path.join(work, "obj", "Vscan_shift_tb"), f"+chains={lengths}", "+verilator+rand+reset+2",
         "+verilator+seed+1"], log)
    text = open(log).read()
    print("\n".join(line for line in text.splitlines() if re.match(r"(pass|FAIL) |\d+ passed", line)))
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    sys.exit(0 if summary and summary.group(2) == "0" and summary.group(1) == "16" else 1)


if __name__ == "__main__":
    main()
