#!/usr/bin/env python3
"""Skew and insertion of every register and register file of each clock, against the tree's targets."""
import argparse
import re
import sys

# The tree builder's skew bound, and the two clock pins of each of the 18 register files
MAX_SKEW_PS = 30.0
MACRO_CLOCK_PINS = 36
CLOCKS = ("clk_core", "clk_apb")


def read_report(path):
    clocks = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"Clock (\w+): (\d+) sinks \((\d+) register file pins\)", line)
            if header:
                current = header.group(1)
                clocks[current] = {"sinks": int(header.group(2)), "macro_pins": int(header.group(3))}
                continue
            late = re.match(r"\s+late insertion\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)\s+skew\s+(\S+)", line)
            if late and current:
                clocks[current].update(zip(("late_min", "late_mean", "late_max", "skew"), map(float, late.groups())))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock.rpt of a saved stage")
    args = parser.parse_args()

    clocks = read_report(args.report)
    results = []
    for name in CLOCKS:
        clock = clocks.get(name)
        if clock is None or "skew" not in clock:
            results.append((False, f"{name}: no figures in the report"))
            continue
        results.append((clock["sinks"] > 0 and clock["late_min"] > 0,
                        f"{name}: {clock['sinks']} sinks, insertion {clock['late_min']:.1f} to {clock['late_max']:.1f} ps"))
        results.append((clock["skew"] <= MAX_SKEW_PS,
                        f"{name}: skew {clock['skew']:.1f} ps (at most {MAX_SKEW_PS:.0f})"))
    core = clocks.get("clk_core", {})
    results.append((core.get("macro_pins") == MACRO_CLOCK_PINS,
                    f"clk_core: {core.get('macro_pins')} register file clock pins ({MACRO_CLOCK_PINS} expected)"))

    for passed, text in results:
        print(("PASS  " if passed else "FAIL  ") + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
