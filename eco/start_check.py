#!/usr/bin/env python3
"""Compare a routed DEF with the hash recorded for the release that an ECO starts from."""

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("recorded", help="file of 'HASH  PATH' lines, # for comments")
    parser.add_argument("--def", dest="def_file", help="DEF to compare in place of the recorded path")
    args = parser.parse_args()

    entries = []
    for line in open(args.recorded):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            sys.exit(f"FAIL  unreadable line in {args.recorded}: {line}")
        entries.append(words)
    if len(entries) != 1:
        sys.exit(f"FAIL  {args.recorded} holds {len(entries)} hashes, 1 wanted")

    recorded, path = entries[0]
    path = args.def_file or path
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")

    if digest.hexdigest() != recorded:
        print(f"FAIL  {path} sha256 {digest.hexdigest()}, recorded {recorded}")
        sys.exit(1)
    print(f"PASS  {path} sha256 {recorded}")


if __name__ == "__main__":
    main()
