#!/usr/bin/env python3
"""Holds a routed flow run to its exit bars: no router DRC marker, no negative setup or hold slack and
no unrouted signal net, unless signoff/pending lists the item under its own key."""

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(worst slack max|worst slack min|tns max)\s+(-?[0-9.]+)", line.strip())
            if not match:
                raise SystemExit(f"FAIL  {path}: unparsed line: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    for key in ("worst slack max", "worst slack min", "tns max"):
        if key not in figures:
            raise SystemExit(f"FAIL  {path}: no '{key}' line")
    return figures


def count_markers(path):
    # The router's report lists one violation per block that starts with its rule name
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def unrouted_nets(path):
    # Signal nets with two or more connections and no routed wire
    unrouted = []
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("- "):
                continue
            name = body.split()[1]
            connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
            if connections >= 2 and "ROUTED" not in body:
                unrouted.append(name)
    return unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = 0
    passed = 0

    def judge(key, ok, text):
        nonlocal failed, passed
        if ok:
            passed += 1
            print(f"PASS  {text}")
        elif key in pending:
            passed += 1
            print(f"OPEN  {text} (listed as {key} in {args.pending})")
        else:
            failed += 1
            print(f"FAIL  {text}")

    # The ECO stage routes last, and copies the detailed route's report when it changes nothing.
    markers = count_markers(f"{args.flow_dir}/eco/drc.rpt")
    judge("flow_router_drc", markers == 0, f"router DRC markers: {markers}")

    summary = read_summary(f"{args.flow_dir}/finish/summary.rpt")
    judge("flow_setup", summary["worst slack max"] >= 0, f"setup worst slack {summary['worst slack max']} ps")
    judge("flow_hold", summary["worst slack min"] >= 0, f"hold worst slack {summary['worst slack min']} ps")

    unrouted = unrouted_nets(f"{args.flow_dir}/route/sdb_final.def")
    judge("flow_unrouted", not unrouted, f"unrouted signal nets: {len(unrouted)} {' '.join(unrouted[:5])}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
