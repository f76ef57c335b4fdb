#!/usr/bin/env python3
"""Copy a DEF with its first placed component one site east."""

import re
import sys

source, target = sys.argv[1:3]
moved = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = None if moved else re.match(r"(.*\+ PLACED \( )(\d+) (\d+)( \).*)", line, re.S)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 54} {match.group(3)}{match.group(4)}"
            moved = True
        out.write(line)
if not moved:
    sys.exit(f"{source}: no placed component")
print(f"moved the first placed component of {source} by 54 nm")
