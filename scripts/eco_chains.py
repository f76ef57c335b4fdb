#!/usr/bin/env python3
"""Chains and clocks of an ECO's new flops: each in a chain of its own clock, on a leaf of the ungated tree, and
the core chains within 2% of each other."""

import argparse
import sys

SPREAD = 0.02


def table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines:
        sys.exit(f"{path} is empty")
    return lines[0], lines[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain report: chain, clock, length, inversions, first .. last")
    parser.add_argument("flops", help="new flops: flop, x, y, chain, next in chain, clock leaf")
    args = parser.parse_args()

    results = []

    def check(ok, text):
        results.append(ok)
        print(("PASS  " if ok else "FAIL  ") + text)

    # chains
    _, rows = table(args.chains)
    clocks, lengths = {}, {}
    for row in rows:
        if len(row) < 4 or not row[0].isdigit() or not row[2].isdigit():
            sys.exit(f"{args.chains}: unread line: {' '.join(row)}")
        clocks[int(row[0])] = row[1]
        lengths[int(row[0])] = int(row[2])
    core = {chain: length for chain, length in lengths.items() if clocks[chain] == "clk_core"}
    if not core:
        sys.exit(f"{args.chains}: no clk_core chain")
    shortest, longest = min(core.values()), max(core.values())
    check(longest - shortest <= SPREAD * shortest,
          f"core chains {shortest} to {longest} flops, spread {100 * (longest - shortest) / shortest:.2f} % "
          f"(at most {100 * SPREAD:.0f} %)")

    # new flops
    _, rows = table(args.flops)
    seen, misplaced = set(), 0
    for row in rows:
        if len(row) != 6 or not row[3].isdigit():
            sys.exit(f"{args.flops}: unread line: {' '.join(row)}")
        flop, chain, leaf = row[0], int(row[3]), row[5]
        if flop in seen:
            sys.exit(f"{args.flops}: {flop} is listed twice")
        seen.add(flop)
        ungated = "clk_core" in leaf and "gclk" not in leaf and "clock_gate" not in leaf
        if clocks.get(chain) != "clk_core" or not ungated:
            misplaced += 1
            print(f"      {flop} on leaf {leaf} in chain {chain} of {clocks.get(chain, 'no chain')}")
    if not seen:
        sys.exit(f"{args.flops}: no new flop")
    check(misplaced == 0, f"{len(seen) - misplaced} of {len(seen)} new flops in a clk_core chain on an ungated "
          "clk_core leaf")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
