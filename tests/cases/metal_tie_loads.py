#!/usr/bin/env python3
"""Reconnections for a dry run of a metal change: loads of tie-high nets moved to the nearest other tie-high cell."""

import argparse
import re


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--cells", type=int, default=3, help="loads that are standard cells")
parser.add_argument("--macros", type=int, default=1, help="loads that are register file pins")
args = parser.parse_args()

text = open(args.def_file).read()
masters = {}
places = {}
for match in re.finditer(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section(text, "COMPONENTS"), re.M):
    masters[match.group(1)] = match.group(2)
    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

# Tie-high nets: driver cell and loads
tie_nets = {}
for match in re.finditer(r"^    - (\S+)((?: \( \S+ \S+ \))*)", section(text, "NETS"), re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    drivers = [pin for pin in pins if masters.get(pin[0], "").startswith("TIEHIx1")]
    if len(drivers) == 1:
        tie_nets[match.group(1)] = (drivers[0][0], [pin for pin in pins if pin != drivers[0]])


def distance(a, b):
    return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])


sources = set()
targets = set()
lines = []
wanted = {"cell": args.cells, "macro": args.macros}
for net in sorted(tie_nets):
    tie, loads = tie_nets[net]
    if net in sources or net in targets or not loads:
        continue
    instance, pin = loads[0]
    kind = "macro" if masters[instance].startswith("fakeregfile") else "cell"
    if wanted[kind] == 0:
        continue
    others = [other for other in tie_nets if other != net and other not in sources]
    target = min(others, key=lambda other: (distance(tie, tie_nets[other][0]), other))
    lines.append(f"{instance} {pin} {target}  # from {net}, tie {distance(tie, tie_nets[target][0]) / 1000:.3f} um away")
    sources.add(net)
    targets.add(target)
    wanted[kind] -= 1

if any(wanted.values()):
    raise SystemExit(f"{args.def_file}: too few tie-high loads")
with open(args.output, "w") as out:
    out.write("# instance pin net: tie-high loads moved to the nearest other tie-high cell\n")
    out.write("\n".join(lines) + "\n")
print(f"{len(lines)} reconnections in {args.output}")
