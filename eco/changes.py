#!/usr/bin/env python3
"""Find the registers that a functional change touches, from the synthesized netlists before and after it, and
write the database edit that brings their new fan-in cones into the routed layout."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

FLOP = re.compile(r"^(DFFHQN|DFFASRHQN)(x\d)_ASAP7_75t_[RL]$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_[RL]$")
MACRO = re.compile(r"^fakeregfile_")
CLOCK_GATE = re.compile(r"^ICGx\d")
OUTPUT_PINS = {"Y", "QN", "H", "L", "CON", "SN", "GCLK"}
MACRO_OUTPUTS = {"rdata_out"}


class Netlist:
    """One flat module of a synthesized netlist: cells with their pin nets, nets with their driver and loads."""

    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        header = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
        for kind, _, high, low, name in header.findall(text):
            names = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(names)
        instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, value in connection.findall(body.strip()):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net(bit) for bit in value.strip("{} ").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif value:
                    pins[pin] = net(value)
            self.cells[unescape(name)] = (master, pins)
        if not self.cells:
            sys.exit(f"{path}: no cells read")

        self.driver, self.loads = {}, {}
        for name, (master, pins) in self.cells.items():
            for pin, net_name in pins.items():
                if is_output(master, pin):
                    if net_name in self.driver:
                        sys.exit(f"{path}: {net_name} has two drivers")
                    self.driver[net_name] = (name, pin)
                else:
                    self.loads.setdefault(net_name, []).append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.cells.items() if FLOP.match(master)}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net(text):
    return unescape(text.strip())


def is_output(master, pin):
    if MACRO.match(master):
        return pin.split("[")[0] in MACRO_OUTPUTS
    return pin in OUTPUT_PINS


def register_key(name):
    """The register's source name, without the suffix that synthesis gives its flop kind."""
    return re.sub(r"\$_\w+_$", "", name)


def leaf(netlist, net_name):
    """How a cone's input net is reached in the start database: a register output, a port or a macro output."""
    if net_name in netlist.inputs:
        return ("port", net_name)
    driver = netlist.driver.get(net_name)
    if driver is None:
        sys.exit(f"{net_name} has no driver")
    cell, pin = driver
    master = netlist.cells[cell][0]
    if FLOP.match(master):
        return ("register", register_key(cell), pin)
    if MACRO.match(master):
        return ("macro", cell, pin)
    if CLOCK_GATE.match(master):
        return ("clock_gate", cell, pin)
    return None


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions, texts = {}, {}
    cell = pin = None
    for path in liberty_files:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
                    texts.setdefault(cell, {})[pin] = match.group(1)
    return functions, texts


def placed_cells(def_path):
    """Cell masters of a routed DEF by instance name."""
    cells = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def signatures(netlist, functions, width=262144):
    """Each register's next state, the clock aside, on random values of the register outputs, ports and macro
    outputs, which both netlists draw alike by name. Equal logic under other gates and net names gives equal
    values, and synthesis keeps every flop's polarity, so a register whose values differ has a changed next
    state."""
    mask = (1 << width) - 1
    memo = {}

    def of_net(net_name):
        if net_name in memo:
            return memo[net_name]
        reached = leaf(netlist, net_name)
        if reached is not None:
            seed = hashlib.sha256("|".join(reached).encode()).digest()
            memo[net_name] = random.Random(seed).getrandbits(width)
            return memo[net_name]
        cell, pin = netlist.driver[net_name]
        master, pins = netlist.cells[cell]
        if TIE.match(master):
            memo[net_name] = mask if "HI" in master else 0
            return memo[net_name]
        if master not in functions or pin not in functions[master]:
            sys.exit(f"no function for {master} pin {pin}")
        memo[net_name] = None
        values = {}
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                values[input_pin] = of_net(input_net)
                if values[input_pin] is None:
                    sys.exit(f"combinational loop through {cell}")
        memo[net_name] = eval(functions[master][pin], {}, values) & mask
        return memo[net_name]

    sys.setrecursionlimit(1000000)
    result = {}
    for key, name in netlist.registers.items():
        pins = netlist.cells[name][1]
        result[key] = (of_net(pins["D"]), leaf_or_net(netlist, pins["CLK"]))
    nets = {net_name: digest(value, width) for net_name, value in memo.items() if value is not None}
    return {key: (digest(value, width), clock) for key, (value, clock) in result.items()}, nets


def digest(value, width):
    return hashlib.sha1(value.to_bytes(width // 8, "little")).digest()


def leaf_or_net(netlist, net_name):
    reached = leaf(netlist, net_name)
    return "|".join(reached) if reached else net_name


class Supports:
    """The register outputs, ports and macro outputs that a net's logic reads, by name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net_name):
        if net_name in self.memo:
            return self.memo[net_name]
        self.memo[net_name] = frozenset()
        reached = leaf(self.netlist, net_name)
        if reached is not None:
            support = frozenset(["|".join(reached)])
        else:
            cell, _ = self.netlist.driver[net_name]
            master, pins = self.netlist.cells[cell]
            support = frozenset().union(*[self.of(n) for p, n in pins.items() if not is_output(master, p)])
        self.memo[net_name] = support
        return support


def cone(netlist, net_names, existing=None):
    """Gates between the given nets and register outputs, ports and macro outputs, or nets that the start
    netlist already has, and the leaf nets reached."""
    existing = existing or {}
    gates, leaves = [], set()
    pending = list(net_names)
    seen = set()
    while pending:
        net_name = pending.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        if leaf(netlist, net_name) is not None or net_name in existing:
            leaves.add(net_name)
            continue
        cell, _ = netlist.driver[net_name]
        gates.append(cell)
        master, pins = netlist.cells[cell]
        pending.extend(n for p, n in pins.items() if not is_output(master, p))
    return sorted(set(gates)), sorted(leaves)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="synthesized netlist of the start database")
    parser.add_argument("patched", help="synthesized netlist of the patched design")
    parser.add_argument("out", help="folder for the edit script and the change list")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new gates and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="views that give the cells' functions")
    parser.add_argument("--start-def", required=True, help="routed DEF of the start database")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    if start.inputs != patched.inputs or start.outputs != patched.outputs:
        sys.exit("the patch changes the ports")

    # Changed registers
    functions, texts = cell_functions(args.liberty)
    database = placed_cells(args.start_def)
    before, start_nets = signatures(start, functions)
    after, patched_nets = signatures(patched, functions)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = {key for key in set(after) & set(before) if after[key] != before[key]}

    # A change that a register shows only on one value of a wide compare (one more address of a 12-bit decode)
    # can escape the random draw, so every bit of a bus with one changed bit counts as changed.
    buses = {re.sub(r"\[\d+\]$", "", key) for key in changed}
    changed |= {key for key in set(after) & set(before) if re.sub(r"\[\d+\]$", "", key) in buses}
    changed = sorted(changed)
    if removed:
        sys.exit("registers removed by the patch: " + " ".join(removed))

    for key in added:
        print(f"changes: new register {key}")
    for key in changed:
        print(f"changes: next state changed {key}")
    print(f"changes: {len(added)} new registers, {len(changed)} with changed next state, {len(removed)} removed")

    # Fan-in cones of the new and changed registers in the patched netlist
    targets = added + changed
    d_nets = [patched.cells[patched.registers[key]][1]["D"] for key in targets]
    # Logic that the start netlist already computes, on a gate output, is read there rather than built again:
    # the reset and test controls then come from their buffered trees, and the gates of the old read mux that
    # the new one shares stay. Constants are left to the new cone's own tie cells.
    gate_outputs = {}
    for net_name, code in start_nets.items():
        driver = start.driver.get(net_name)
        if not driver or leaf(start, net_name) is not None or TIE.match(start.cells[driver[0]][0]):
            continue
        # The gate must still stand in the layout with the same function, whatever its size.
        cell, pin = driver
        master = database.get(cell)
        if master and texts.get(master, {}).get(pin) == texts[start.cells[cell][0]].get(pin):
            gate_outputs.setdefault(code, driver)
    # Equal values on the random draw can still hide a rare difference (a counter's carry out beside a reset),
    # so the two nets must also read the same register outputs, ports and macro outputs.
    start_support = Supports(start)
    patched_support = Supports(patched)
    existing = {}
    for net_name, code in patched_nets.items():
        if code in gate_outputs and net_name not in d_nets:
            start_net = start.cells[gate_outputs[code][0]][1][gate_outputs[code][1]]
            if patched_support.of(net_name) == start_support.of(start_net):
                existing[net_name] = gate_outputs[code]
    gates, leaves = cone(patched, d_nets, existing)
    new_cells = [patched.registers[key] for key in added] + gates

    # Net references: leaves by their driver in the start database, the rest new
    names = {}
    leaf_lines = []
    for net_name in leaves:
        kind, *where = leaf(patched, net_name) or ("gate", *existing[net_name])
        label = f"leaf_{len(names)}"
        names[net_name] = label
        if kind == "register" and where[0] in added:
            names[net_name] = None  # a new flop's output, created with it
            continue
        if kind == "register":
            where = [start.registers[where[0]], where[1]]
        elif kind == "macro" and where[0] not in start.cells:
            sys.exit(f"macro {where[0]} is not in the start netlist")
        leaf_lines.append(f"eco_leaf {label} {kind} " + " ".join(tcl(w) for w in where))

    new_nets = {}

    def reference(net_name):
        if names.get(net_name):
            return names[net_name]
        if net_name not in new_nets:
            new_nets[net_name] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net_name]

    cell_lines = []
    flop_lines = []
    gate_names = {}
    for name in new_cells:
        master, pins = patched.cells[name]
        connections = " ".join(f"{pin} {reference(n)}" for pin, n in sorted(pins.items()) if pin != "CLK")
        match = FLOP.match(master)
        if match and match.group(1) != "DFFHQN":
            sys.exit(f"{name}: {master} has no scan twin")
        if match:
            clock = leaf_or_net(patched, pins["CLK"])
            flop_lines.append(f"eco_flop {tcl(name)} SDFH{match.group(2)}_ASAP7_75t_R {tcl(connections)} "
                              f"{tcl(clock)}")
        else:
            gate_names[name] = f"{args.prefix}cell_{len(gate_names)}"
            cell_lines.append(f"eco_cell {gate_names[name]} {master} {tcl(connections)}")

    reconnect_lines = [f"eco_reconnect {tcl(start.registers[key])} D {reference(patched.cells[patched.registers[key]][1]['D'])}"
                       for key in changed]

    with open(f"{args.out}/edit.tcl", "w") as out:
        out.write("# Generated by eco/changes.py from the synthesized netlists before and after the patch\n")
        out.write(f"# {args.start}\n# {args.patched}\n\n")
        out.write("# Nets of the start database that the new logic reads\n")
        out.write("\n".join(leaf_lines) + "\n\n")
        out.write("# New nets\n")
        out.write("\n".join(f"eco_net {label}" for label in new_nets.values()) + "\n\n")
        out.write("# New registers\n")
        out.write("\n".join(flop_lines) + "\n\n")
        out.write("# New gates\n")
        out.write("\n".join(cell_lines) + "\n\n")
        out.write("# Changed registers take their new next state\n")
        out.write("\n".join(reconnect_lines) + "\n")

    summary = {
        "new_registers": [patched.registers[key] for key in added],
        "changed_registers": [start.registers[key] for key in changed],
        "gates": len(gates),
        "gate_names": gate_names,
        "leaves": len(leaves),
        "new_nets": len(new_nets),
    }
    with open(f"{args.out}/changes.json", "w") as out:
        json.dump(summary, out, indent=1)
    print(f"changes: cones of {len(gates)} gates over {len(leaves)} leaf nets, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
