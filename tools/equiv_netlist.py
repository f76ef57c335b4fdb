"""Copy of a flat netlist with output ports turned into wires, for the equivalence check."""

import re
import sys


def drop_outputs(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    for port in ports:
        header, count = re.subn(rf"\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*$)", "", header)
        if count != 1:
            sys.exit(f"port {port} not found in the module header")
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body, count=1,
                              flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"output {port} not declared")

    return header + body


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, ports))


if __name__ == "__main__":
    main()
