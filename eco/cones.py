#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NAME = "eco_cones"
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "pcs_lane")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    cell_line = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(\s*$")
    pin_line = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
    current = None
    for line in Path(path).read_text().split("\n"):
        if current is None:
            match = cell_line.match(line)
            if match and match.group(1) != "module":
                current = (match.group(1), match.group(2).lstrip("\\"), {})
            elif re.match(r"^\s*assign\s", line):
                fail(f"{path} has an assign, which the cone copy does not handle: {line.strip()}")
            continue
        if line.strip().startswith(");"):
            cells[current[1]] = (current[0], current[2])
            current = None
            continue
        match = pin_line.match(line)
        if match:
            current[2][match.group(1)] = match.group(2).strip().lstrip("\\").strip()
        elif line.strip():
            fail(f"unparsed line in {path}: {line.strip()}")
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (_master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return drivers


def registers_of(cells):
    return {name for name, (master, _pins) in cells.items() if master.startswith(("DFF", "SDF"))}


# a register that synthesis named after another wire of the same net keeps its old name in the database
def pair_renamed(old, new):
    groups = defaultdict(lambda: ([], []))
    for name in old - new:
        groups[name.rsplit(".", 1)[0]][0].append(name)
    for name in new - old:
        groups[name.rsplit(".", 1)[0]][1].append(name)
    renamed = {}
    unpaired = []
    for prefix, (gone, came) in groups.items():
        if len(gone) == 1 and len(came) == 1:
            renamed[came[0]] = gone[0]
        else:
            unpaired += came
    return renamed, unpaired


def db_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of changed registers, as a Tcl patch")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file of register name patterns whose D cones changed")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    patterns = []
    for line in Path(args.registers).read_text().split("\n"):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(re.compile(line))
    old_cells = read_netlist(args.old)
    new_cells = read_netlist(args.new)
    drivers = drivers_of(new_cells)
    old_registers = registers_of(old_cells)
    new_registers = registers_of(new_cells)
    renamed, unpaired = pair_renamed(old_registers, new_registers)

    changed = sorted(name for name in new_registers if any(pattern.search(name) for pattern in patterns))
    if not changed:
        fail("no register matches the changed-register patterns")
    for pattern in patterns:
        if not any(pattern.search(name) for name in new_registers):
            fail(f"pattern {pattern.pattern} matches no register")
    added_registers = [name for name in changed if name in unpaired]
    stray = sorted(set(unpaired) - set(added_registers))
    if stray:
        fail(f"registers of the new netlist with no counterpart in the old one and outside the change: {stray[:5]}")

    # each cone from the register's D back to registers and ports; synthesis buffers are left out, as
    # the flow's floorplan removes them, and the repair after placement buffers the new nets
    gates = {}
    leaves = set()

    def source_of(net):
        while True:
            if net.startswith("1'b"):
                fail(f"constant {net} in a cone; the patch has no tie cells")
            if net not in drivers:
                leaves.add(("port", net))
                return ("port", net)
            cell, pin = drivers[net]
            master, pins = new_cells[cell]
            if master.startswith(SEQUENTIAL):
                register = renamed.get(cell, cell)
                leaves.add(("register", register))
                return ("register", register, pin)
            if master.startswith("BUF"):
                net = pins["A"]
                continue
            return ("net", net)

    pending = [new_cells[name][1]["D"] for name in changed]
    roots = {name: source_of(new_cells[name][1]["D"]) for name in changed}
    while pending:
        net = pending.pop()
        source = source_of(net)
        if source[0] != "net" or source[1] in gates:
            continue
        cell, _pin = drivers[source[1]]
        master, pins = new_cells[cell]
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
        gates[source[1]] = (cell, master, {pin: source_of(net) for pin, net in inputs.items()},
                            [(pin, net) for pin, net in pins.items() if pin in OUTPUTS])
        pending += inputs.values()

    def tcl_source(source):
        if source[0] == "net":
            return f"n eco_net{source[1]}"
        if source[0] == "port":
            return f"p {source[1]}"
        return f"r {{{db_name(source[1])}}} {source[2]}"

    lines = [f"# generated by eco/cones.py from {args.new} and {args.old}; do not edit",
             f"# {len(changed)} changed registers, {len(added_registers)} of them new, {len(gates)} cone cells, "
             f"{len(leaves)} leaves, {len(renamed)} registers renamed by synthesis"]
    lines.append("set eco_gates {")
    for net, (cell, master, inputs, outputs) in sorted(gates.items()):
        connections = " ".join(f"{pin} {{{tcl_source(source)}}}" for pin, source in sorted(inputs.items()))
        outs = " ".join(f"{pin} eco_net{out}" for pin, out in outputs)
        lines.append(f"  {{eco{cell} {master} {{{connections}}} {{{outs}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in changed:
        kind = "new" if name in added_registers else "rewired"
        lines.append(f"  {{{{{db_name(name)}}} {kind} {new_cells[name][0]} {{{tcl_source(roots[name])}}}}}")
    lines.append("}")
    lines.append("set eco_renamed {")
    for new, old in sorted(renamed.items()):
        lines.append(f"  {{{{{db_name(new)}}} {{{db_name(old)}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    masters = Counter(master for _cell, master, _inputs, _outputs in gates.values())
    print(f"PASS {NAME}: {len(changed)} changed registers ({len(added_registers)} new), {len(gates)} cone cells "
          f"in {len(masters)} masters, {len(leaves)} leaves, {len(renamed)} renamed registers paired")


if __name__ == "__main__":
    main()
