#!/usr/bin/env python3
"""Build the patched copy of the released sources that an ECO starts from."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("patches", nargs="*", type=pathlib.Path)
    args = parser.parse_args()

    # released sources
    if args.copy.exists():
        shutil.rmtree(args.copy)
    args.copy.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, args.copy / folder)
    shutil.copy("design.json", args.copy / "design.json")

    # patches in name order
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(args.copy), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_copy: {patch} does not apply")
        if list(args.copy.rglob("*.rej")) or list(args.copy.rglob("*.orig")):
            sys.exit(f"eco_copy: {patch} left rejects")

    # The copy's design.json names the copy's files; test data and documents stay in the project.
    design = json.loads((args.copy / "design.json").read_text())
    prefix = args.copy.as_posix()
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{prefix}/{design['model']}"
    (args.copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(args.patches)} patches applied in {args.copy}")


if __name__ == "__main__":
    main()
