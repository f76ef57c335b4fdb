#!/usr/bin/env python3
"""Swaps the gate that drives apb_pready, through buffers, for its dual (AND2 and OR2, NAND2 and NOR2).

apb_pready follows the APB reset and an ID read within a few clk_apb cycles, so the difference is short. Gates
deep in the core gave no answer within the checker's budget on the netlist of the frozen RTL.
"""

import re
import sys

DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cells = list(re.finditer(r"^(\s*)(\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
drivers = {}
for cell in cells:
    output = re.search(r"\.Y\(([^()]*)\)", cell.group(4))
    if output:
        drivers[output.group(1).strip()] = cell

net = "apb_pready"
cell = drivers.get(net)
while cell is not None and cell.group(2).startswith("BUF"):
    net = re.search(r"\.A\(([^()]*)\)", cell.group(4)).group(1).strip()
    cell = drivers.get(net)
kind = cell and re.fullmatch(r"(N?AND2|N?OR2)(x\w+_ASAP7_75t_[RL])", cell.group(2))
if not kind:
    sys.exit("flip: apb_pready has no two-input AND or OR gate behind its buffers")
swapped = DUALS[kind.group(1)] + kind.group(2)
print(f"flip: {cell.group(3)} {cell.group(2)} to {swapped}")
text = text[:cell.start(2)] + swapped + text[cell.end(2):]
open(target, "w").write(text)
