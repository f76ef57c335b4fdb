#!/usr/bin/env python3
"""Four-state run of sdb from an unknown start through both resets, on the RTL or on a netlist."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/four_state/sdb_x_reset_tb.sv"
BENCH_TOP = "sdb_x_reset_tb"
MODULE = re.compile(r"^\s*module\s+(\w+).*?^\s*endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", re.S | re.M)
THRESHOLDS = ("L", "SL")


def bench_models():
    return sorted(glob.glob(os.path.join(ROOT, "tb/models/*.v")))


def rtl_files(rtl_root):
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    return [os.path.join(rtl_root, path) for path in design["files"]]


def cell_library(cells_dir, out):
    """One file of the kit's cell models, with LVT and SLVT twins of each RVT cell.

    The kit ships its behaviour for RVT only, and the other thresholds differ in timing alone. RVT cells that
    tb/models also holds are left out, so that the bench's own model stands, as in the RTL runs; their LVT and
    SLVT twins, which repair may swap in, come from the kit.
    """
    own = {os.path.splitext(os.path.basename(path))[0] for path in bench_models()}
    sources = sorted(glob.glob(os.path.join(cells_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"no RVT cell models in {cells_dir}")

    # Tap and decap cells of a routed netlist have no ports, and the kit models them as empty modules
    physical = os.path.join(cells_dir, "empty.v")
    if not os.path.exists(physical):
        sys.exit(f"no models of the physical cells in {cells_dir}")
    sources.append(physical)
    primitives = {}
    modules = []
    for path in sources:
        with open(path) as stream:
            text = stream.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            if match.group(1) not in own:
                modules.append(match.group(0))
            for threshold in THRESHOLDS:
                modules.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", match.group(0)))
    library = os.path.join(out, "cells.v")
    with open(library, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write("\n\n".join(list(primitives.values()) + modules) + "\n")
    return library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulator", help="the four-state simulator's command line")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the rtl/ to run")
    parser.add_argument("--netlist", help="a synthesized netlist of sdb, run in place of the RTL")
    parser.add_argument("--cells", help="the kit's Verilog cell models, for --netlist")
    parser.add_argument("--stitched", action="store_true", help="the netlist holds the scan chains")
    parser.add_argument("--id", help="the ID that the design reads, if not release 1.0's (hex)")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    if arguments.netlist:
        if not arguments.cells:
            sys.exit("--netlist needs --cells")
        if not os.path.isfile(arguments.netlist):
            sys.exit(f"no netlist at {arguments.netlist}")
        design = [cell_library(arguments.cells, out), os.path.abspath(arguments.netlist)]
    else:
        design = rtl_files(os.path.abspath(arguments.rtl_root))
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(bench_models() + design + [os.path.join(ROOT, BENCH)]) + "\n")

    log = os.path.join(out, "run.log")
    command = shlex.split(arguments.simulator) + ["-f", listing, "--top", BENCH_TOP]
    if arguments.stitched:
        command.append("+stitched")
    if arguments.id:
        command.append(f"+id={int(arguments.id, 16):08x}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=900)
            status = result.returncode
        except subprocess.TimeoutExpired:
            stream.write("\nrun timed out\n")
            status = -1
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.strip()]

    for line in lines:
        if line.startswith(("unknown:", "shot_ready rose", "FOUR-STATE")):
            print(line)
    passed = status == 0 and "FOUR-STATE PASS" in lines
    if not passed:
        print(f"four-state reset run failed (exit {status}), see {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
