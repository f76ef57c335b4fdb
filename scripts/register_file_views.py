#!/usr/bin/env python3
"""Run-time copies of the register files' Liberty views with their power taken out."""

# The kit's views carry 1.345 pJ on every clock edge of both clock pins and 0.13 mW of leakage, 7.4 mW a
# register file at 1.35 GHz, and the sign-off adds the specification's fixed power (1.8 mW and 1.0 mW) on top
# of whatever Liberty gives. These copies keep every timing arc and drop the power, so that each register file
# draws exactly the specification's figure.

import argparse
import re


def strip_power(text):
    kept = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        kept.append(re.sub(r"(\bcell_leakage_power\s*:\s*)[\d.eE+-]+", r"\g<1>0", line))
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the kit's Liberty view")
    parser.add_argument("target", help="copy without power")
    args = parser.parse_args()

    text = open(args.source).read()
    stripped = strip_power(text)
    if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"{args.source}: power groups not removed cleanly")
    with open(args.target, "w") as handle:
        handle.write(stripped)
    print(f"{args.target}: {text.count('internal_power')} power groups and the leakage removed")


if __name__ == "__main__":
    main()
