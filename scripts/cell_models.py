"""Cell models for gate-level runs in Verilator: the kit's cells from their Liberty functions, the clock gate's
and the register files' own models, and empty modules for cells without pins."""

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["ICGx1_ASAP7_75t_R.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v"]
LIBRARY_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA"]


def liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = [os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib") for vt in ("RVT", "SLVT")]
    for vt in ("RVT", "LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")))
    return files


def run(command, log, cwd=None, what="cell_models"):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"{what}: {os.path.basename(command[0])} failed, see {log}")
    return open(log).read()


def model_files(netlist, work, what="cell_models"):
    """Source files that model every cell of the netlist, written into work where they are built."""
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), what=what)
    modeled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    modeled |= {name[:-2] for name in MODELS}

    # Cells without a model must be ones without pins, as taps are.
    text = open(netlist).read()
    stubs = [f"module {master}();\nendmodule\n"
             for master in sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)) - modeled)]
    missing = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\.", text, re.M)) - modeled
    if missing:
        sys.exit(f"{what}: no model for {sorted(missing)}")
    stub_file = os.path.join(work, "stubs.v")
    open(stub_file, "w").write("".join(stubs))
    return [cells, stub_file] + [os.path.join(ROOT, "tb", "models", name) for name in MODELS]
