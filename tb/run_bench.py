#!/usr/bin/env python3
"""Build the testbench and run each of its runs from design.json, as the sign-off bench check does."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_design():
    with open(os.path.join(ROOT, "design.json")) as stream:
        return json.load(stream)


def source_files(design, rtl_root=None):
    models = sorted(os.path.join("tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models"))
                    if name.endswith(".v") or name.endswith(".sv"))
    files = design["files"]
    if rtl_root:
        files = [os.path.join(rtl_root, path[len("rtl/"):]) if path.startswith("rtl/") else path for path in files]
    return models + files + design["bench"]["files"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def pending_runs(top):
    """Runs listed as open in signoff/pending, by run name."""
    listed = {}
    path = os.path.join(ROOT, "signoff/pending")
    if not os.path.exists(path):
        return listed
    with open(path) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0].split(":")
            if len(key) == 3 and key[0] == top and key[1] == "bench":
                listed[key[2]] = fields[1].strip() if len(fields) > 1 else ""
    return listed


def judge(text):
    """A run passes when its last line is BENCH PASS and nothing failed on the way."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False
    for line in lines:
        if "BENCH FAIL" in line or "$error" in line or re.search(r"[Aa]ssertion (failed|error)", line):
            return False
    return True


def build_verilator(design, out, defines, jobs, rtl_root):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--top-module", design["bench"]["top"], "--Mdir", os.path.join(out, "obj"),
               "-o", "sdb_tb", "-j", str(jobs), "--output-split-cfuncs", "2000", "-CFLAGS", "-O1"]
    command += ["-D" + define for define in defines]
    command += source_files(design, rtl_root)
    log = os.path.join(out, "build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stderr.write(f"bench build failed, see {log}\n")
        sys.exit(1)
    return [os.path.join(out, "obj", "sdb_tb")]


def four_state_command(design, out, defines, simulator, rtl_root):
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as stream:
        for define in defines:
            stream.write(f"+define+{define}\n")
        for path in source_files(design, rtl_root):
            stream.write(path + "\n")
    return shlex.split(simulator) + ["-f", listing, "--top", design["bench"]["top"]]


def run_one(command, plusargs, period, log, limit):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            subprocess.run(command + plusargs.split() + [f"+period_ns={period}"], cwd=ROOT, stdout=stream,
                           stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            stream.write("\nBENCH FAIL: run timed out\n")
    with open(log) as stream:
        text = stream.read()
    figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE)
    return judge(text), figures, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("simulator", help="'verilator', or the four-state simulator's command line")
    parser.add_argument("--out", required=True, help="folder for the build and the logs")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench")
    parser.add_argument("--only", action="append", default=[], help="run name, as test=sustained")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=float, default=600.0, help="seconds a run may take")
    parser.add_argument("--rtl-root", help="folder of RTL to take instead of rtl/")
    arguments = parser.parse_args()

    design = load_design()
    out = os.path.abspath(arguments.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    rtl_root = os.path.abspath(arguments.rtl_root) if arguments.rtl_root else None
    # Our own runs follow the bank queues from inside the design, which the sign-off's bench does not.
    defines = ["SDB_QUEUE_MONITOR=1"] + arguments.define
    if arguments.simulator == "verilator":
        command = build_verilator(design, out, defines, arguments.jobs, rtl_root)
    else:
        command = four_state_command(design, out, defines, arguments.simulator, rtl_root)

    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if not arguments.only or run_name(plusargs) in arguments.only]
    listed = pending_runs(design["top"])
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {plusargs: pool.submit(run_one, command, plusargs, period,
                                         os.path.join(out, "logs", run_name(plusargs).replace("=", "-") + ".log"),
                                         arguments.limit)
                   for plusargs in runs}

    missed = 0
    total = 0.0
    for plusargs in runs:
        passed, figures, seconds = futures[plusargs].result()
        total += seconds
        name = run_name(plusargs)
        verdict = "pass" if passed else ("open" if name in listed else "FAIL")
        if not passed and name not in listed:
            missed += 1
        shown = " ".join(f"{key}={value}" for key, value in figures if key != "cycles")
        print(f"{verdict:5} {name:36} {seconds:6.1f} s  {shown}")
    print(f"{len(runs)} runs, {total:.1f} s of simulation, {missed} failed outside signoff/pending")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
