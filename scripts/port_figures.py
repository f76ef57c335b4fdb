#!/usr/bin/env python3
"""Setup, hold and clock-to-output of every port bus, read from the hand-off Liberty views of sdb."""

import argparse
import bisect
import os
import re
import sys

# Buses that carry a port budget, and the clock that each is timed against
INPUTS = {
    "shot_data": "clk_core", "shot_valid": "clk_core", "dens_ready": "clk_core",
    "apb_paddr": "clk_apb", "apb_psel": "clk_apb", "apb_penable": "clk_apb", "apb_pwrite": "clk_apb",
    "apb_pwdata": "clk_apb",
}
OUTPUTS = {
    "shot_ready": "clk_core", "dens_data": "clk_core", "dens_valid": "clk_core", "dens_last": "clk_core",
    "apb_prdata": "clk_apb", "apb_pready": "clk_apb", "apb_pslverr": "clk_apb",
}
# Reserved slot bits, which nothing inside reads
RESERVED = {f"shot_data[{bit}]" for slot in (0, 64) for bit in range(slot + 54, slot + 64)}
TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace(" ", "").split(",") if value]


def block_end(text, start):
    """Index just past the brace that closes the block opened at text[start]."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("unbalanced braces")


def children(text, keyword):
    """(argument, body) of each block 'keyword (argument) { body }' at the top level of text."""
    found = []
    pattern = re.compile(rf"\b{keyword}\s*\(([^)]*)\)\s*{{")
    at = 0
    while True:
        match = pattern.search(text, at)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
        at = end


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def interpolate(axis, at):
    """Segment and weight of a point on an index, extrapolated from the end segments."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, at), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (at - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    def __init__(self, template, values):
        self.variables, self.indices = template
        self.values = values

    def at(self, transition, load):
        points = [transition if variable in TRANSITION_VARIABLES else load for variable in self.variables]
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            lower, upper, weight = interpolate(self.indices[0], points[0])
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[lower] + weight * (row[upper] - row[lower])
        row_lower, row_upper, row_weight = interpolate(self.indices[0], points[0])
        column_lower, column_upper, column_weight = interpolate(self.indices[1], points[1])

        def along(row):
            return row[column_lower] + column_weight * (row[column_upper] - row[column_lower])
        low, high = along(self.values[row_lower]), along(self.values[row_upper])
        return low + row_weight * (high - low)


def read_view(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    libraries = children(text, "library")
    if len(libraries) != 1:
        raise ValueError("no library group")
    name, library = libraries[0]
    templates = {"scalar": ([], [])}
    for template, body in children(library, "lu_table_template"):
        variables = [attribute(body, f"variable_{n}") for n in (1, 2) if attribute(body, f"variable_{n}")]
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        if len(variables) != len(indices):
            raise ValueError(f"template {template} has {len(variables)} variables and {len(indices)} indices")
        templates[template] = (variables, indices)
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError("no single cell group")
    arcs = []
    pins = set()
    for pin, body in children(cells[0][1], "pin"):
        pins.add(pin)
        direction = attribute(body, "direction")
        for _, timing in children(body, "timing"):
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for template, table in children(timing, kind):
                    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table)]
                    if template not in templates or not rows:
                        raise ValueError(f"{pin}: {kind} has no table or an unknown template {template}")
                    tables[kind] = Table(templates[template], rows)
            arcs.append({"pin": pin, "direction": direction, "clock": attribute(timing, "related_pin"),
                         "type": attribute(timing, "timing_type"),
                         "early": attribute(timing, "sdf_cond") is not None, "tables": tables})
    return name, pins, arcs


def bus(pin):
    return pin.split("[")[0]


def figures(arcs, transition, load):
    """Worst figure of each bus and kind: setup and hold (largest), clock-to-output early (least), late (most)."""
    found = {}
    bits = {}

    def keep(key, value, worst):
        found[key] = value if key not in found else worst(found[key], value)

    for arc in arcs:
        name = bus(arc["pin"])
        tables = arc["tables"]
        if arc["type"] in ("setup_rising", "hold_rising") and name in INPUTS and arc["clock"] == INPUTS[name]:
            kind = arc["type"].split("_")[0]
            for table in ("rise_constraint", "fall_constraint"):
                if table in tables:
                    keep((name, kind), tables[table].at(transition, transition), max)
                    bits.setdefault((name, kind), set()).add(arc["pin"])
        elif arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
            # Every register and register file takes the rising edge.
            kind = arc["type"].split("_")[0]
            keep((name, kind), tables["cell_rise"].at(transition, load), min if kind == "min" else max)
        elif arc["type"] == "rising_edge" and name in OUTPUTS and arc["clock"] == OUTPUTS[name]:
            kind = "early" if arc["early"] else "late"
            for table in ("cell_rise", "cell_fall"):
                if table in tables:
                    keep((name, kind), tables[table].at(transition, load), min if arc["early"] else max)
                    bits.setdefault((name, kind), set()).add(arc["pin"])
    return found, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="Liberty views, one a corner")
    parser.add_argument("--transition", type=float, default=0.0, help="ps at every clock and data input")
    parser.add_argument("--load", type=float, default=4.0, help="fF at every output")
    args = parser.parse_args()

    failed = 0
    print(f"Port figures of the hand-off views in ps, at a {args.transition:g} ps transition on the clock and "
          f"data inputs and {args.load:g} fF on the outputs")
    print("Setup and hold are the worst bit's, against the clock at the block's pin. Clock-to-output is the")
    print("earliest bit's early time and the latest bit's late time. The views hold no timing derate.")
    for path in args.views:
        try:
            name, pins, arcs = read_view(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed += 1
            continue
        found, bits = figures(arcs, args.transition, args.load)
        print()
        print(f"{name} ({os.path.basename(path)})")
        print(f"  {'port':<12} {'clock':<9} {'bits':>4} {'setup':>8} {'hold':>8} {'out min':>8} {'out max':>8}")
        for port, clock in list(INPUTS.items()) + list(OUTPUTS.items()):
            kinds = ("setup", "hold") if port in INPUTS else ("early", "late")
            width = len([pin for pin in pins - RESERVED if bus(pin) == port])
            for kind in kinds:
                count = len(bits.get((port, kind), ()))
                if count == 0 or count != width:
                    print(f"FAIL  {name}: {port} has {kind} arcs on {count} of {width} bits")
                    failed += 1
            cells = [f"{found[(port, kind)]:8.1f}" if (port, kind) in found else f"{'-':>8}"
                     for kind in ("setup", "hold", "early", "late")]
            print(f"  {port:<12} {clock:<9} {width:>4} " + " ".join(cells))
        for clock in sorted(set(INPUTS.values())):
            if (clock, "min") not in found or (clock, "max") not in found:
                print(f"FAIL  {name}: {clock} has no clock tree path")
                failed += 1
                continue
            print(f"  {clock} insertion, pin to registers, rising edge: {found[(clock, 'min')]:.1f} to "
                  f"{found[(clock, 'max')]:.1f}")
    if failed:
        print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
