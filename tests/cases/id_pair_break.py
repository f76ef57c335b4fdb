#!/usr/bin/env python3
"""Breaks two ID pairs of a netlist of the base: bit 0's read net moves to its tie-low cell, and bit 3 loses its
unread tie-high cell."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def cell(bit, side):
    match = re.search(rf"^\s*TIE\w+\s+\\\S*g_id\[{bit}\]\.u_bit\.u_{side}\s*\((.*?)\);\n", text, re.M | re.S)
    if not match:
        sys.exit(f"id_pair_break: no u_{side} cell of bit {bit}")
    return match


# bit 0: the two cells swap their output nets
high, low = cell(0, "high"), cell(0, "low")
high_net = re.search(r"\.H\((.*?)\)", high.group(1)).group(1)
low_net = re.search(r"\.L\((.*?)\)", low.group(1)).group(1)
swapped = {high.group(0): high.group(0).replace(high_net, low_net), low.group(0): low.group(0).replace(low_net, high_net)}
for old, new in swapped.items():
    text = text.replace(old, new, 1)

# bit 3: the tie-high cell goes
drop = cell(3, "high")
text = text[:drop.start()] + text[drop.end():]
open(target, "w").write(text)
print("id_pair_break: bit 0 reads its tie-low cell, bit 3 has no tie-high cell")
