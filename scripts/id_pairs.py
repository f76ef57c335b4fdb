#!/usr/bin/env python3
"""Tie cell pairs of the metal-programmable ID in a netlist: both cells of every bit, and the ID that they give."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)$")
PAIR_CELL = re.compile(r"g_id\[(\d+)\][./]u_bit[./]u_(high|low)$")
KIND = {"high": "HI", "low": "LO"}


def nets_of(expression):
    return [net.strip() for net in expression.strip("{} ").split(",") if net.strip()]


def read_netlist(path):
    """Tie cells by instance name with their output net, and the number of reads of every net."""
    with open(path) as stream:
        text = stream.read()
    ties = {}
    reads = collections.Counter()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = CONNECTION.findall(body)
        tie = TIE.match(master)
        if tie:
            outputs = [net for _, net in connections]
            ties[name.lstrip("\\")] = (tie.group(1), outputs[0] if outputs else "")
            continue
        for _, expression in connections:
            for net in nets_of(expression):
                reads[net] += 1
    for _, source in ASSIGN.findall(text):
        for net in nets_of(source):
            reads[net] += 1
    return ties, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist of sdb")
    parser.add_argument("--id", required=True, help="ID that the pairs must give, e.g. 0x53444201")
    parser.add_argument("--bits", type=int, default=32)
    arguments = parser.parse_args()
    expected = int(arguments.id, 0)

    ties, reads = read_netlist(arguments.netlist)
    pairs = collections.defaultdict(dict)
    for name, (kind, net) in ties.items():
        match = PAIR_CELL.search(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = (name, kind, net)

    passed = failed = 0
    value = 0
    for bit in range(arguments.bits):
        want = (expected >> bit) & 1
        cells = pairs.get(bit, {})
        problems = []
        for side in ("high", "low"):
            if side not in cells:
                problems.append(f"no tie-{side} cell")
            elif cells[side][1] != KIND[side]:
                problems.append(f"{cells[side][0]} is a TIE{cells[side][1]} cell")
        read = [side for side in ("high", "low") if side in cells and reads[cells[side][2]]]
        if len(read) != 1:
            problems.append(f"{len(read)} of its cells read")
        else:
            got = 1 if read[0] == "high" else 0
            value |= got << bit
            if got != want:
                problems.append(f"reads {got} from {cells[read[0]][0]}, ID {expected:#010x} has {want}")
        if problems:
            print(f"FAIL  bit {bit}: " + "; ".join(problems))
            failed += 1
        else:
            other = "low" if read[0] == "high" else "high"
            print(f"PASS  bit {bit}: {want} from {cells[read[0]][0]}, {cells[other][0]} open")
            passed += 1

    extra = sorted(bit for bit in pairs if bit >= arguments.bits)
    if extra:
        print(f"FAIL  pairs beyond bit {arguments.bits - 1}: {extra}")
        failed += 1
    print(f"{sum(len(cells) for cells in pairs.values())} tie cells in {len(pairs)} pairs, ID {value:#010x} read from them")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
