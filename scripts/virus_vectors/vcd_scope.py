#!/usr/bin/env python3
"""Variables of a VCD that lie outside one scope, such as the bench's around the design."""

import argparse
import sys


def outside(path, scope):
    """Count of variables inside the scope, and the full names of those outside it."""
    wanted = scope.split(".")
    inside = 0
    stray = []
    trail = []
    with open(path, "rb") as handle:
        for line in handle:
            words = line.decode(errors="replace").split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                return inside, stray
            if words[0] == "$scope":
                trail.append(words[2])
            elif words[0] == "$upscope":
                trail.pop()
            elif words[0] == "$var":
                if trail[:len(wanted)] == wanted:
                    inside += 1
                else:
                    stray.append(".".join(trail + [words[4]]))
    raise ValueError(f"{path} has no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("scope", help="dotted scope, sdb_tb.dut for the design")
    args = parser.parse_args()
    try:
        inside, stray = outside(args.vcd, args.scope)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    for name in stray[:20]:
        print(f"FAIL  {name} lies outside {args.scope}")
    if not inside:
        print(f"FAIL  no variable under {args.scope}")
    print(f"{inside} variables under {args.scope}, {len(stray)} outside")
    return 1 if stray or not inside else 0


if __name__ == "__main__":
    sys.exit(main())
