#!/usr/bin/env python3
"""Verdict of the own steps of a sign-off: each line of a status file is a step and its exit code. A failed step
is open, not failed, where signoff/pending lists it under STEP-CONFIG."""

import argparse
import re
import sys


def pending_keys(path):
    keys = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if not reason.strip():
                sys.exit(f"step_status: {path}:{number} has no reason")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("status", help="status file, one 'STEP CODE' a line")
    parser.add_argument("--config", required=True, help="configuration whose layout the steps ran on")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = pending_keys(arguments.pending)
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    with open(arguments.status) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines:
        sys.exit(f"step_status: {arguments.status} lists no step")
    for fields in lines:
        if len(fields) != 2 or not re.fullmatch(r"\d+", fields[1]):
            sys.exit(f"step_status: {arguments.status}: cannot read '{' '.join(fields)}'")
        step, code = fields[0], int(fields[1])
        key = f"{step}-{arguments.config}"
        if code == 0:
            verdict = "PASS"
            note = " (listed in pending, now passes)" if key in pending else ""
        elif key in pending:
            verdict, note = "OPEN", f" (pending {key}: {pending[key]})"
        else:
            verdict, note = "FAIL", ""
        counts[verdict] += 1
        print(f"{verdict}  {step}{note}")
    print(f"{counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed")
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
