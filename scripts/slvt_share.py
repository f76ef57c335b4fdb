#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist (Verilog) or a layout (DEF), against the specification's limit."""

import argparse
import collections
import re
import sys

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps, fillers and decaps carry no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters(path):
    with open(path) as stream:
        text = stream.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"{path}: COMPONENTS section without its END")
        return [master for _, master in DEF_COMPONENT.findall(section.group(1))]
    return [master for master, _ in VERILOG_INSTANCE.findall(text) if master not in ("module", "input", "output")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest share in percent")
    arguments = parser.parse_args()

    counts = collections.Counter()
    physical = 0
    others = 0
    for master in masters(arguments.design):
        match = CELL.match(master)
        if not match:
            others += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no standard cells found in {arguments.design}")
        return 1

    share = 100.0 * counts["SL"] / total
    for threshold in ("R", "L", "SL", "SRAM"):
        print(f"{threshold:5} {counts[threshold]:8d}  {100.0 * counts[threshold] / total:6.2f} %")
    print(f"{total} standard cells counted; {physical} tap, filler and decap cells and {others} other instances "
          f"left out")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.2f} % (at most {arguments.limit:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
