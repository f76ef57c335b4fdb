#!/usr/bin/env python3
"""Core reset to shot_ready and dens_valid, from make reset-ports' report, against one core period less each port's
output budget."""

import argparse
import re
import sys

PORTS = ("shot_ready", "dens_valid")
FOLLOWED = "preset and clear arcs followed: 1"
NUMBER = r"(-?\d+(?:\.\d+)?)"


def parse_path(lines):
    """Start, end, bound, budget, required, arrival and slack of one path, with its preset arc; None where missing."""
    path = {"preset_arc": False}
    patterns = {
        "start": rf"^Startpoint: (\S+)",
        "end": rf"^Endpoint: (\S+) \(output port",
        "bound": rf"^\s*{NUMBER}\s+{NUMBER}\s+max_delay$",
        "budget": rf"^\s*{NUMBER}\s+{NUMBER}\s+output external delay$",
        "required": rf"^\s*{NUMBER}\s+data required time$",
        "arrival": rf"^\s*{NUMBER}\s+data arrival time$",
        "slack": rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)$",
    }
    for line in lines:
        for key, pattern in patterns.items():
            match = re.match(pattern, line)
            if match and key not in path:
                path[key] = match.group(1) if key in ("start", "end") else float(match.group(1))
        if re.search(r"_port_reset_sync\.stage\[1\]\S*/QN \(", line):
            path["preset_arc"] = True
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reset_ports.rpt of a routed layout")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError:
        print(f"FAIL  {args.report} is missing")
        print(f"0 passed, {len(PORTS)} failed")
        return 1
    lines = text.splitlines()

    core_bound = None
    for line in lines:
        match = re.match(rf"^core bound: {NUMBER} ps$", line)
        if match:
            core_bound = float(match.group(1))
    if core_bound is None or FOLLOWED not in lines:
        missing = "core bound" if core_bound is None else f"'{FOLLOWED}'"
        print(f"FAIL  {args.report} has no {missing} line")
        print(f"0 passed, {len(PORTS)} failed")
        return 1

    # Paths with the arcs followed, one block from each Startpoint line
    section = lines[lines.index(FOLLOWED) + 1:]
    starts = [index for index, line in enumerate(section) if line.startswith("Startpoint:")] + [len(section)]
    paths = [parse_path(section[first:last]) for first, last in zip(starts, starts[1:])]

    failed = 0
    for port in PORTS:
        found = [path for path in paths if path.get("end") == port]
        if len(found) != 1:
            failed += 1
            print(f"FAIL  {port}: {len(found)} paths with the preset arcs followed, 1 expected")
            continue
        path = found[0]
        missing = [key for key in ("start", "bound", "budget", "required", "arrival", "slack") if key not in path]
        if missing or path["start"] != "rst_core_n" or not path["preset_arc"]:
            failed += 1
            print(f"FAIL  {port}: path not read (start {path.get('start')}, preset arc {path['preset_arc']}, "
                  f"missing {', '.join(missing) or 'nothing'})")
            continue
        budget = -path["budget"]
        consistent = (abs(path["bound"] - core_bound) < 0.05
                      and abs(path["required"] - (path["bound"] - budget)) < 0.05
                      and abs(path["slack"] - (path["required"] - path["arrival"])) < 0.15)
        if not consistent:
            failed += 1
            print(f"FAIL  {port}: figures disagree (core bound {core_bound}, max delay {path['bound']}, "
                  f"budget {budget}, required {path['required']}, arrival {path['arrival']}, slack {path['slack']})")
            continue
        basis = f"{path['required']:.1f} ps (core bound {core_bound:.1f} less the {budget:.1f} ps output budget)"
        if path["arrival"] <= path["required"]:
            print(f"PASS  {port}: {path['arrival']:.1f} ps from rst_core_n, within {basis}")
        else:
            failed += 1
            print(f"FAIL  {port}: {path['arrival']:.1f} ps from rst_core_n, "
                  f"{path['arrival'] - path['required']:.1f} ps over {basis}")
    print(f"{len(PORTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
