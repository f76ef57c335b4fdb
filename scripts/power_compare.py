#!/usr/bin/env python3
"""Virus power against the sustained workload's, from the sign-off's power reports of the same layout."""

import argparse
import json
import re
import sys


# Power groups of the sign-off's report, each of which the virus must lead
GROUPS = (("macro_power_mw", "register files"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
          ("combinational_power_mw", "combinational"))


def read_power(path, run):
    """Power figures of one report, or the reason that it can't serve."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    check = report.get("checks", {}).get("power")
    if not check:
        return None, f"{path}: no power check"
    if check.get("status") != "pass":
        return None, f"{path}: the power check did not pass ({check.get('status')})"
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        return None, f"{path}: no total power item"
    if match.group(2) != run:
        return None, f"{path}: power of the run {match.group(2)}, {run} wanted"
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith((".def", ".odb"))}
    return {"power_mw": figures["power_mw"], "window_ns": figures.get("workload_ns"), "mode": match.group(3),
            "corner": match.group(4), "layout": layout, "figures": figures}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("virus", help="report.json of the power check on the virus run")
    parser.add_argument("sustained", help="report.json of the power check on the sustained run")
    arguments = parser.parse_args()

    virus, error = read_power(arguments.virus, "test=virus")
    if error:
        print(f"FAIL  {error}")
        return 1
    sustained, error = read_power(arguments.sustained, "test=sustained")
    if error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'figure':24} {'virus':>10} {'sustained':>10} {'ratio':>6}")
    for name in ("power_mw",) + tuple(name for name, _ in GROUPS) + ("workload_ns", "workload_energy_nj"):
        first = virus["figures"].get(name, float("nan"))
        second = sustained["figures"].get(name, float("nan"))
        print(f"{name:24} {first:10.2f} {second:10.2f} {first / second if second else float('nan'):6.2f}")

    results = []
    same = virus["layout"] == sustained["layout"] and bool(virus["layout"])
    results.append((same, "both runs read the same layout"))
    conditions = (virus["mode"], virus["corner"]) == (sustained["mode"], sustained["corner"])
    results.append((conditions, f"both at mode {virus['mode']}, corner {virus['corner']}"))
    higher = virus["power_mw"] > sustained["power_mw"]
    results.append((higher, f"virus {virus['power_mw']:.2f} mW above sustained {sustained['power_mw']:.2f} mW "
                            f"({virus['power_mw'] / sustained['power_mw']:.2f} times)"))
    for name, group in GROUPS:
        if name not in virus["figures"] or name not in sustained["figures"]:
            results.append((False, f"{group}: a report has no {name}"))
            continue
        first = virus["figures"][name]
        second = sustained["figures"][name]
        results.append((first > second, f"{group}: virus {first:.2f} mW above sustained {second:.2f} mW"))
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
