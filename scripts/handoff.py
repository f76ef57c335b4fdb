#!/usr/bin/env python3
"""Hand-off folder of the routed block: copies the views out of the flow folder, checks them and writes the manifest."""

import argparse
import os
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.7 V, 25 C", "fast": "FF, 0.77 V, 0 C"}
MODES = {
    "func": "functional mode",
    "shift": "scan shift, both clocks at 10 ns",
    "bist": "memory BIST at the functional clocks",
}

# Hand-off file, its source in the layout folder, and what it is
DATABASE = "finish/sdb.odb"
CONTENTS = [
    ("sdb.odb", DATABASE, "routed database with fill"),
    ("sdb.gds", "route/sdb_final.gds", "GDS with the kit's cells merged (the register files have no layout)"),
    ("sdb.def", "route/sdb_final.def", "routed DEF"),
    ("sdb.lef", "views/sdb.lef", "abstract LEF, with VDD and VSS pins on their M9 straps"),
    ("sdb.v", "route/sdb_final.v", "routed netlist without fill cells"),
]
for corner, pvt in CORNERS.items():
    CONTENTS.append((f"sdb_{corner}.lib", f"views/sdb_{corner}.lib",
                     f"Liberty timing view at {pvt}, functional mode, no port driver"))
for corner, pvt in CORNERS.items():
    CONTENTS.append((f"sdb_{corner}.spef", f"views/sdb_{corner}.spef",
                     f"parasitics for the {corner} corner (the kit's one set of extraction rules)"))
for mode, what in MODES.items():
    for corner in CORNERS:
        CONTENTS.append((f"sdb_{mode}_{corner}.sdc", f"views/sdb_{mode}_{corner}.sdc",
                         f"SDC of the {mode} mode ({what}) as read at the {corner} corner"))
CONTENTS.append(("sdb_layout.sdc", "route/sdb_final.sdc", "SDC of the layout flow, scan_en and test_mode free"))

MANIFEST = "manifest.txt"

NOTES = """\
Units are ps and fF in the Liberty views and SDC files, and um in the LEF and DEF.
The kit's extraction rules hold one process model, so the SPEF files of the three corners carry the same wire
values, each extracted in a session that loads only its own corner. Two extractions of the same layout differ
in the last digit of a few hundred values and in the numbering of some coupling nodes.
Each Liberty view was written in a session that loads only its own corner, from the functional SDC without the
port driver, which the integrating level supplies. The views hold no timing derate: the integrating level applies
the 5% derates of the block's SDC to their arcs (doc/integration.rst, section Timing views and corners).
The port delays of each mode's SDC count from a reference pin of that corner's clock tree, so each mode has a
file for each corner.
The register files have a typical view only, so every figure that rests on them is an estimate.
"""


def source_state(root):
    """Commit of the working tree and whether it differs from that commit."""
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=root, check=True,
                            capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], cwd=root, check=True,
                             capture_output=True, text=True).stdout.splitlines()
    return commit, changes


def collect(flow_dir, database, folder):
    failed = 0
    for name, source, _ in CONTENTS:
        path = database if database and source == DATABASE else os.path.join(flow_dir, source)
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            failed += 1
            continue
        shutil.copyfile(path, os.path.join(folder, name))
    return failed


def check(folder):
    passed = failed = 0
    for name, _, _ in CONTENTS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"FAIL  {name} is missing")
            failed += 1
        elif os.path.getsize(path) == 0:
            print(f"FAIL  {name} is empty")
            failed += 1
        else:
            passed += 1
    return passed, failed


def write_manifest(folder, commit, changes, layout):
    state = f"{commit} modified" if changes else commit
    width = max(len(name) for name, _, _ in CONTENTS)
    lines = [f"Hand-off views of sdb, built from commit {state}", f"Layout: {layout}", ""]
    if changes:
        lines += ["The working tree differed from that commit:"] + [f"    {change}" for change in changes] + [""]
    lines += [f"{'file'.ljust(width)}  {'bytes':>10}  {'commit':<21}  what it is"]
    for name, _, what in CONTENTS:
        size = os.path.getsize(os.path.join(folder, name))
        lines.append(f"{name.ljust(width)}  {size:>10}  {state:<21}  {what}")
    lines += ["", NOTES]
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--flow-dir", help="copy the views from this layout folder first")
    parser.add_argument("--database", help="routed database, if not the layout folder's finish/sdb.odb")
    parser.add_argument("--root", default=".", help="repository whose commit the manifest names")
    parser.add_argument("--masks", help="list of the masks that a metal-only change alters, for the mask order")
    args = parser.parse_args()

    # A metal-only change also hands off its mask list, which its folder holds beside the route files.
    if args.masks:
        CONTENTS.append(("masks.txt", os.path.relpath(os.path.abspath(args.masks), os.path.abspath(args.flow_dir or ".")),
                         "layers whose masks differ from the base's GDS, for the mask order"))

    failed = 0
    if args.flow_dir:
        if os.path.isdir(args.folder):
            shutil.rmtree(args.folder)
        os.makedirs(args.folder)
        failed += collect(args.flow_dir, args.database, args.folder)

    passed, missing = check(args.folder)
    failed += missing
    if args.flow_dir and not failed:
        commit, changes = source_state(args.root)
        layout = f"{args.flow_dir}, database {args.database or os.path.join(args.flow_dir, DATABASE)}"
        write_manifest(args.folder, commit, changes, layout)
        if changes:
            print(f"note: the working tree differs from commit {commit}, and the manifest says modified")
        passed += 1
        print(f"PASS  {MANIFEST} written")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
