#!/usr/bin/env python3
"""Cuts one scan chain of a stitched netlist: the first scan flop whose SI is fed by another flop gets a 0."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
outputs = set(re.findall(r"SDFH\w+\s+\S+\s*\([^;]*?\.QN\(([^)]+)\)", text, re.S))
for match in re.finditer(r"(SDFH\w+\s+(\S+)\s*\([^;]*?\.SI\()([^)]+)(\))", text, re.S):
    if match.group(3).strip() in outputs:
        print(f"cut: {match.group(2)} SI from {match.group(3).strip()} to 1'b0")
        text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
        break
else:
    sys.exit("cut: no scan link found")
open(target, "w").write(text)
