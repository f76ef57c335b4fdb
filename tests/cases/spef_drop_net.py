#!/usr/bin/env python3
"""Copies a SPEF without the parasitics of one net, named as in the netlist (through the name map if there is one)."""

import re
import sys

source, net, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

mapped = re.search(r"^(\*\d+) " + re.escape(net) + r"$", text, re.MULTILINE)
key = mapped.group(1) if mapped else net
section = re.search(r"^\*D_NET " + re.escape(key) + r" .*?^\*END\n\n?", text, re.MULTILINE | re.DOTALL)
if not section:
    sys.exit(f"{source}: no parasitics for net {net}")

with open(target, "w") as out:
    out.write(text[:section.start()] + text[section.end():])
print(f"{target}: {net} ({key}) left out")
