#!/usr/bin/env python3
"""Copy a DEF with its first via onto a cell pin moved 9 nm east, so that its M1 pad overhangs the pin."""

import re
import sys

source, target = sys.argv[1:3]
moved = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = None if moved else re.match(r"(.* M1 \( )(\d+) (\d+)( \) VIA12\b.*)", line, re.S)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 9} {match.group(3)}{match.group(4)}"
            moved = f"{match.group(2)} {match.group(3)}"
        out.write(line)
if not moved:
    sys.exit(f"{source}: no via onto a cell pin")
print(f"moved the via at {moved} of {source} by 9 nm")
