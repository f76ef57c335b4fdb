#!/usr/bin/env python3
"""Design list of a speed grade: a copy of another design list with one clock's period and target changed."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design list to copy")
    parser.add_argument("target", help="design list to write")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {arguments.source} has {len(clocks)} clocks on port {arguments.clock}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    os.makedirs(os.path.dirname(arguments.target) or ".", exist_ok=True)
    with open(arguments.target + ".new", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(arguments.target + ".new", arguments.target)
    print(f"grade_design: {arguments.target} with {arguments.clock} at {arguments.period_ns:g} ns")


if __name__ == "__main__":
    main()
