#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports (report.json): worst setup and hold of each mode and corner,
power, drop per rail, utilization, cells and wire length, as reStructuredText."""

import argparse
import json
import re
import sys


def items(report, check):
    if check not in report["checks"]:
        sys.exit(f"the report has no {check} check")
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


def leading(text, unit):
    match = re.match(rf"\s*(-?[\d.]+)\s*{unit}", text)
    if not match:
        sys.exit(f"unread figure: {text}")
    return float(match.group(1))


def rows(report):
    slack = items(report, "slack")
    table = []
    for kind in ("setup", "hold"):
        for mode in ("func", "shift", "bist"):
            for corner in ("SS", "TT", "FF"):
                name = f"{kind}/{mode}/{corner}"
                if name not in slack:
                    sys.exit(f"the slack check has no item {name}")
                table.append((f"{kind}, {mode}, {corner} (ps)", f"{1000 * leading(slack[name], 'ns'):+.1f}"))
    figures = report["figures"]
    drop = items(report, "ir")
    for rail in ("VDD", "VSS"):
        table.append((f"drop {rail} at the virus power (%)", f"{leading(drop[f'drop/{rail}'], '%'):.2f}"))
    for label, key, form in (("power of the virus (mW)", "power_mw", "{:.2f}"),
                             ("utilization (%)", "utilisation_pct", "{:.2f}"),
                             ("cell area (um2)", "cell_area_um2", "{:.1f}"),
                             ("placed cells", "placed_cells", "{:.0f}"),
                             ("synthesized cells", "synth_cells", "{:.0f}"),
                             ("wire length (um)", "wire_length_um", "{:.0f}")):
        if key not in figures:
            sys.exit(f"the report has no figure {key}")
        table.append((label, form.format(figures[key])))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    before = rows(json.load(open(args.before)))
    after = rows(json.load(open(args.after)))
    width = max(len(label) for label, _ in before)
    columns = [width, max(12, len(args.labels[0])), max(12, len(args.labels[1]))]
    rule = "  ".join("=" * column for column in columns)
    print(rule)
    print("  ".join(text.ljust(column) for text, column in zip(["figure", *args.labels], columns)).rstrip())
    print(rule)
    for (label, old), (_, new) in zip(before, after):
        print("  ".join(text.ljust(column) for text, column in zip([label, old, new], columns)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
