#!/usr/bin/env python3
"""Turns the first AND2 of a netlist into an OR2 with the same pins."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"^(\s*)AND2(x\w+_ASAP7_75t_[RL])\s+(\S+)", text, re.MULTILINE)
if not match:
    sys.exit("flip: no AND2 found")
print(f"flip: {match.group(3)} AND2{match.group(2)} to OR2{match.group(2)}")
text = text[:match.start()] + f"{match.group(1)}OR2{match.group(2)} {match.group(3)}" + text[match.end():]
open(target, "w").write(text)
