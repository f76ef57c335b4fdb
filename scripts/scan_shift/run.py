#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a stitched netlist in Verilator and compares scan_out."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
from cell_models import model_files, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the stitch stage")
    parser.add_argument("work")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Lengths and inversions, one chain a line
    lengths = os.path.join(work, "chains.txt")
    with open(lengths, "w") as out:
        for line in open(args.chains):
            words = line.split()
            if words and words[0].isdigit():
                out.write(f"{words[0]} {words[2]} {words[3]}\n")

    sources = [os.path.join(HERE, "scan_shift_tb.sv"), os.path.abspath(args.netlist)]
    sources += model_files(args.netlist, work, "scan_shift")
    run(["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", os.path.join(work, "obj")] + sources,
        os.path.join(work, "build.log"), what="scan_shift")
    log = os.path.join(work, "shift.log")
    run([os.path.join(work, "obj", "Vscan_shift_tb"), f"+chains={lengths}", "+verilator+rand+reset+2",
         "+verilator+seed+1"], log, what="scan_shift")
    text = open(log).read()
    print("\n".join(line for line in text.splitlines() if re.match(r"(pass|FAIL) |\d+ passed", line)))
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    sys.exit(0 if summary and summary.group(2) == "0" and summary.group(1) == "16" else 1)


if __name__ == "__main__":
    main()
