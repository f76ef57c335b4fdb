#!/usr/bin/env python3
"""Copy a DEF with its first placed component, or the first of the masters named by a prefix, one site east."""

import re
import sys

source, target = sys.argv[1:3]
master = sys.argv[3] if len(sys.argv) > 3 else ""
moved = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        match = None if moved else re.match(rf"(    - (\S+) {re.escape(master)}\S* .*\+ PLACED \( )(\d+) (\d+)( \).*)",
                                             line, re.S)
        if match:
            line = f"{match.group(1)}{int(match.group(3)) + 54} {match.group(4)}{match.group(5)}"
            moved = match.group(2)
        out.write(line)
if not moved:
    sys.exit(f"{source}: no placed component")
print(f"moved {moved} of {source} by 54 nm")
