#!/usr/bin/env python3
"""Put the touched nets of a metal change's routing session into the base's DEF, every other line kept."""

import argparse
import re
import sys


def read_sections(path):
    """Lines before the NETS section, its entries by name, and the lines after it."""
    head, entries, tail = [], {}, []
    order = []
    part = head
    entry = None
    with open(path) as lines:
        for line in lines:
            if part is head and re.match(r"NETS \d+ ;", line):
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    continue
                if entry is None:
                    match = re.match(r"    - (\S+)", line)
                    if not match:
                        sys.exit(f"FAIL  {path}: unexpected line in NETS: {line.rstrip()}")
                    entry = [match.group(1), [line]]
                else:
                    entry[1].append(line)
                if line.rstrip().endswith(";"):
                    entries[entry[0]] = entry[1]
                    order.append(entry[0])
                    entry = None
                continue
            part.append(line)
    if part is not tail or entry is not None:
        sys.exit(f"FAIL  {path}: no complete NETS section")
    return head, entries, order, tail


def section(lines, name):
    text = "".join(lines)
    match = re.search(rf"^{name} .*?^END {name}\n", text, re.M | re.S)
    return match.group(0) if match else ""


def via_definitions(lines):
    return dict(re.findall(r"^    - (\S+)(.*?;)$", section(lines, "VIAS"), re.M | re.S))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's routed DEF")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("touched", help="nets of the change, one 'touched NAME', 'removed NAME' or 'created NAME' a line")
    parser.add_argument("output")
    args = parser.parse_args()

    touched, removed = [], []
    for line in open(args.touched):
        kind, name = line.split()
        {"touched": touched, "removed": removed, "created": []}[kind].append(name)

    base_head, base_nets, base_order, base_tail = read_sections(args.base)
    routed_head, routed_nets, _, _ = read_sections(args.routed)

    # Cells, ports and via definitions must be those of the base
    for name in ("COMPONENTS", "PINS"):
        if section(base_head, name) != section(routed_head, name):
            sys.exit(f"FAIL  {name} of {args.routed} differ from the base's")
    base_vias = via_definitions(base_head)
    new_vias = {}
    for name, text in via_definitions(routed_head).items():
        if name in base_vias and base_vias[name] != text:
            sys.exit(f"FAIL  via {name} differs from the base's")
        if name not in base_vias:
            new_vias[name] = text

    for name in touched:
        if name not in routed_nets:
            sys.exit(f"FAIL  touched net {name} is not in {args.routed}")
    for name in removed:
        if name not in base_nets:
            sys.exit(f"FAIL  removed net {name} is not in the base")
        if name in routed_nets:
            sys.exit(f"FAIL  removed net {name} is still in {args.routed}")
    created = [name for name in touched if name not in base_nets]

    used_vias = set()
    for name in touched:
        used_vias.update(re.findall(r"\) (\S+)(?: ;)?$", "".join(routed_nets[name]), re.M))
    added_vias = {name: text for name, text in new_vias.items() if name in used_vias}

    # The DEF writer orders nets by name.
    order = sorted([name for name in base_order if name not in removed] + created)
    with open(args.output, "w") as out:
        for line in base_head:
            if added_vias and re.match(r"VIAS \d+ ;", line):
                line = f"VIAS {len(base_vias) + len(added_vias)} ;\n"
            if added_vias and line.startswith("END VIAS"):
                out.writelines(f"    - {name}{text}\n" for name, text in sorted(added_vias.items()))
            out.write(line)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.writelines(routed_nets[name] if name in touched else base_nets[name])
        out.write("END NETS\n")
        out.writelines(base_tail)
    print(f"splice: {len(touched)} nets from the routing session, {len(created)} created, {len(removed)} removed, "
          f"{len(added_vias)} via definitions added, {len(order) - len(touched)} nets as in the base")


if __name__ == "__main__":
    main()
