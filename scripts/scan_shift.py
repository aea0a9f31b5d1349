#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "scan_shift"
LANE_CHAINS = {0: "core_clk", 1: "core_clk", 2: "rx_clk", 3: "tx_clk"}
TILE_CHAINS = {32: "core_clk", 33: "core_clk", 34: "cfg_clk"}
PATTERN_BITS = 64
SCAN_PORTS = {"scan_clk", "scan_mode", "scan_en"}


class Miss(Exception):
    pass


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_key(name):
    # an escaped name and a plain bit select stand for the same net
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, top):
    modules = {}
    stream = tokens_of(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expression():
        # a net, a bit, a constant or a concatenation, as a list of bits, most significant first
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = net_key(token)
        if position < len(stream) and stream[position] == "[":
            take()
            high = take()
            if stream[position] == ":":
                take()
                low = take()
                take()
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take()
            return [f"{name}[{high}]"]
        return [name]

    module = None
    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(net_key(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = net_key(take())
                if token != "wire":
                    module.ports[name] = token
                if width:
                    module.widths[name] = width
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            module.assigns += list(zip(left, right))
        elif re.match(r"[A-Za-z_\\]", token):
            cell = net_key(token)
            if stream[position] == "#":
                raise Miss(f"parameterized instance of {cell} in {path}")
            instance = net_key(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise Miss(f"positional connection on {instance} in {path}")
                pin = net_key(take())
                take()
                if stream[position] == ")":
                    take()
                    continue
                pins[pin] = expression()
                take()
            take()
            module.instances.append((cell, instance, pins))
    if top not in modules:
        raise Miss(f"{path} has no module {top}")
    return modules[top]


def expand_vectors(module):
    # a whole vector named on a pin stands for its bits
    def bits(name):
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    instances = []
    for cell, instance, pins in module.instances:
        pins = {pin: [bit for net in nets for bit in bits(net)] for pin, nets in pins.items()}
        instances.append((cell, instance, pins))
    module.instances = instances


# liberty

def liberty_groups(text, wanted):
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    cells[name] = text[match.end():index]
                    break
    return cells


def block_of(body, keyword):
    match = re.search(keyword + r"\s*\(([^)]*)\)\s*\{", body)
    if not match:
        return None, None
    depth = 0
    for index in range(match.end() - 1, len(body)):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
            if depth == 0:
                return match.group(1), body[match.end():index]
    return None, None


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def pins_of(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        depth = 0
        for index in range(match.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    pins[match.group(1)] = body[match.end():index]
                    break
    return pins


class BooleanParser:
    """Liberty function syntax to a Verilog expression."""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise Miss(f"cannot read function near '{self.peek()}'")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.unary()]
        while self.peek() == "^":
            self.take()
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        token = self.take()
        if token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise Miss("unbalanced function")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise Miss(f"cannot read function near '{token}'")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog_of(function):
    return BooleanParser(function).parse()


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "combinational"
        pins = pins_of(body)
        for pin, pin_body in pins.items():
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if attribute(pin_body, "three_state"):
                raise Miss(f"{name} has a three-state output")
        self.body = body
        if re.search(r"\bff\s*\(", body):
            self.kind = "ff"
        elif re.search(r"\blatch\s*\(", body):
            self.kind = "latch"
        elif attribute(body, "clock_gating_integrated_cell"):
            self.kind = "icg"
            self.clock = next(p for p, b in pins.items() if attribute(b, "clock_gate_clock_pin") == "true")
            self.enable = next(p for p, b in pins.items() if attribute(b, "clock_gate_enable_pin") == "true")
            self.test = [p for p, b in pins.items() if attribute(b, "clock_gate_test_pin") == "true"]

    def model(self):
        ports = ", ".join(self.inputs + list(self.outputs))
        lines = [f"module {self.name} ({ports});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.kind == "ff":
            variables, body = block_of(self.body, r"\bff")
            state, inverse = [name.strip() for name in variables.split(",")]
            clock = verilog_of(attribute(body, "clocked_on"))
            next_state = verilog_of(attribute(body, "next_state"))
            clear = attribute(body, "clear")
            preset = attribute(body, "preset")
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clocked_on = {clock};"]
            events = ["posedge clocked_on"]
            if clear:
                lines.append(f"  wire clear_on = {verilog_of(clear)};")
                events.append("posedge clear_on")
            if preset:
                lines.append(f"  wire preset_on = {verilog_of(preset)};")
                events.append("posedge preset_on")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "    "
            if clear:
                lines.append(f"{branch}if (clear_on) {state} <= 1'b0;")
                branch = "    else "
            if preset:
                lines.append(f"{branch}if (preset_on) {state} <= 1'b1;")
                branch = "    else "
            lines.append(f"{branch}{state} <= {next_state};")
        elif self.kind == "latch":
            variables, body = block_of(self.body, r"\blatch")
            state, inverse = [name.strip() for name in variables.split(",")]
            if attribute(body, "clear") or attribute(body, "preset"):
                raise Miss(f"{self.name}: latch with clear or preset")
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
            lines += [f"  wire enable_on = {verilog_of(attribute(body, 'enable'))};"]
            lines += [f"  wire data_on = {verilog_of(attribute(body, 'data_in'))};"]
            lines += [f"  always @(enable_on or data_on) if (enable_on) {state} <= data_on;"]
        elif self.kind == "icg":
            if attribute(self.body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise Miss(f"{self.name}: clock gate style not modelled")
            enable = " | ".join([self.enable] + self.test)
            lines += ["  reg IQ;", f"  always @({self.clock} or {enable.replace(' | ', ' or ')})",
                      f"    if (!{self.clock}) IQ <= {enable};"]
        for pin, function in self.outputs.items():
            if function is None:
                raise Miss(f"{self.name}.{pin} has no function")
            lines.append(f"  assign {pin} = {verilog_of(function)};")
        lines.append("endmodule")
        return "\n".join(lines)


def read_cells(liberty_dir, wanted):
    found = {}
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not files:
        raise Miss(f"no ASAP7 typical Liberty in {liberty_dir}")
    for path in files:
        missing = wanted - set(found)
        if not missing:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in liberty_groups(text, missing).items():
            found[name] = Cell(name, body)
    return found


def macro_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        if not os.path.exists(path):
            raise Miss(f"LEF {path} is missing")
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s(.*?)^END\s+\1\s", text, flags=re.S | re.M):
            for pin, direction in re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, flags=re.S):
                directions.setdefault(macro, {})[pin] = direction.lower()
    return directions


# chains

class Design:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.instances = {}
        for cell, instance, pins in module.instances:
            self.instances[instance] = (cell, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    terminal = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if self.is_output(cell, terminal):
                        self.driver[net] = (instance, terminal)
        for number, (left, right) in enumerate(module.assigns):
            name = f"assign_{number}"
            self.instances[name] = ("$assign", {"A": [right], "Y": [left]})
            self.driver[left] = (name, "Y")

    def is_output(self, cell, terminal):
        if cell in self.cells:
            return terminal in self.cells[cell].outputs
        base = terminal.split("[")[0]
        return self.macros.get(cell, {}).get(base, self.macros.get(cell, {}).get(terminal)) == "output"

    def net_of(self, instance, terminal):
        cell, pins = self.instances[instance]
        if terminal in pins:
            return pins[terminal][0]
        match = re.match(r"(.*)\[(\d+)\]$", terminal)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return None

    def kind(self, instance):
        cell = self.instances[instance][0]
        if cell == "$assign":
            return "buffer"
        if cell not in self.cells:
            return "macro"
        model = self.cells[cell]
        if model.kind == "combinational" and len(model.inputs) == 1 and len(model.outputs) == 1:
            function = list(model.outputs.values())[0].replace(" ", "")
            if function == model.inputs[0]:
                return "buffer"
            if function in (f"!{model.inputs[0]}", f"{model.inputs[0]}'", f"!({model.inputs[0]})"):
                return "inverter"
        if model.kind == "ff" and "SI" in model.inputs:
            return "scan_flop"
        if model.kind == "latch":
            return "latch"
        return model.kind


class Chain:
    def __init__(self, number):
        self.number = number
        self.elements = []
        self.flops = []
        self.lockups = 0
        self.buffers = 0
        self.inversions = 0
        self.lane_stand_ins = 0
        self.path = []
        self.steps = []
        self.expected = []
        self.domain = ""


def trace_chain(design, number, level):
    chain = Chain(number)
    net = f"scan_out[{number}]"
    target = f"scan_in[{number}]"
    seen = set()
    while net != target:
        if net in seen:
            raise Miss(f"chain {number} loops at net {net}")
        seen.add(net)
        if net not in design.driver:
            raise Miss(f"chain {number}: net {net} has no driver")
        instance, terminal = design.driver[net]
        kind = design.kind(instance)
        cell = design.instances[instance][0]
        chain.steps.append((instance, kind, kind == "inverter" or terminal == "QN"))
        if kind in ("buffer", "inverter"):
            chain.buffers += 1
            chain.path.append(instance)
            if kind == "inverter":
                chain.inversions += 1
            net = design.net_of(instance, "A" if cell == "$assign" else design.cells[cell].inputs[0])
        elif kind == "scan_flop":
            if terminal != "QN" and terminal != "Q":
                raise Miss(f"chain {number} leaves {instance} on {terminal}")
            chain.flops.append(instance)
            chain.elements.append(instance)
            if terminal == "QN":
                chain.inversions += 1
            net = design.net_of(instance, "SI")
        elif kind == "latch":
            chain.lockups += 1
            chain.elements.append(instance)
            net = design.net_of(instance, "D")
        elif kind == "macro" and cell == "pcs_lane" and level == "pcs_tile":
            match = re.match(r"scan_out\[(\d+)\]$", terminal)
            lane = re.search(r"(\d+)$", instance)
            if not match or not lane or 4 * int(lane.group(1)) + int(match.group(1)) != number:
                raise Miss(f"chain {number} reaches {instance}.{terminal}")
            chain.lane_stand_ins += 1
            chain.elements.append(instance)
            net = design.net_of(instance, f"scan_in[{match.group(1)}]")
        else:
            raise Miss(f"chain {number} passes through {cell} {instance}.{terminal}")
        if net is None:
            raise Miss(f"chain {number}: {instance} has an open scan input")
    chain.elements.reverse()
    chain.flops.reverse()

    # clocked stages before each element and inversions up to its output, for the state read back after the shift
    depth = 0
    parity = 0
    for instance, kind, inverts in reversed(chain.steps):
        parity ^= inverts
        if kind in ("scan_flop", "macro"):
            depth += 1
        if kind in ("scan_flop", "macro", "latch"):
            chain.expected.append((depth - 1, parity))
    return chain


def clock_source(design, net):
    # the functional clock port behind a flop, through clock gates on CLK and muxes on A1
    for _ in range(64):
        if net in design.module.ports:
            return net
        if net not in design.driver:
            return "?"
        instance, _terminal = design.driver[net]
        cell = design.instances[instance][0]
        kind = design.kind(instance)
        if kind in ("buffer", "inverter"):
            net = design.net_of(instance, "A" if cell == "$assign" else design.cells[cell].inputs[0])
        elif kind == "icg":
            net = design.net_of(instance, design.cells[cell].clock)
        elif cell.startswith("AO22"):
            net = design.net_of(instance, "A1")
        else:
            return "?"
    return "?"


def tree_root(design, net):
    # the clock net above the buffers of a tree, driven by a gate, a mux or a port
    for _ in range(64):
        if net not in design.driver:
            return net
        instance, _terminal = design.driver[net]
        if design.kind(instance) not in ("buffer", "inverter"):
            return net
        cell = design.instances[instance][0]
        net = design.net_of(instance, "A" if cell == "$assign" else design.cells[cell].inputs[0])
    return net


def lockup_misses(design, chain):
    # where a chain passes from one clock tree to another, a lockup latch on the first tree must stand between
    misses = []
    previous = None
    latch = None
    for element in chain.elements:
        kind = design.kind(element)
        if kind == "macro":
            previous = None
            latch = None
            continue
        root = tree_root(design, design.net_of(element, "CLK"))
        if kind == "latch":
            latch = root
            continue
        if previous is not None and root != previous and latch != previous:
            misses.append(element)
        previous = root
        latch = None
    return misses


def fan_in(design, start_nets):
    # combinational cones and clock gates that the shift needs, up to ports and state
    needed = set()
    stack = list(start_nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net is None or net.startswith("1'b"):
            continue
        visited.add(net)
        if net not in design.driver:
            continue
        instance, _terminal = design.driver[net]
        kind = design.kind(instance)
        cell = design.instances[instance][0]
        if kind in ("ff", "scan_flop", "latch", "macro"):
            continue
        needed.add(instance)
        if kind == "icg":
            model = design.cells[cell]
            inputs = [model.clock] + model.test
        elif cell == "$assign":
            inputs = ["A"]
        else:
            inputs = design.cells[cell].inputs
        for pin in inputs:
            stack.append(design.net_of(instance, pin))
    return needed


# simulation

def identifier(name, names):
    if name not in names:
        names[name] = f"n{len(names)}"
    return names[name]


def write_reduced(design, chains, work, level):
    names = {}
    chain_cells = set()
    control_nets = []
    for chain in chains:
        for element in chain.elements:
            chain_cells.add(element)
            cell = design.instances[element][0]
            if cell == "pcs_lane":
                control_nets += [design.net_of(element, pin) for pin in sorted(SCAN_PORTS)]
            elif design.kind(element) == "latch":
                control_nets.append(design.net_of(element, "CLK"))
            else:
                control_nets += [design.net_of(element, "CLK"), design.net_of(element, "SE")]
        chain_cells.update(chain.path)
    needed = chain_cells | fan_in(design, control_nets)

    def is_input(net):
        return design.module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input"

    referenced = set()
    body = []
    labels = {}
    for instance in sorted(needed):
        cell, pins = design.instances[instance]
        label = f"u{len(labels)}"
        labels[instance] = label
        if cell == "$assign":
            referenced.update(pins["A"] + pins["Y"])
            body.append(f"  assign {reference(pins['Y'][0], names)} = {reference(pins['A'][0], names)};")
            continue
        if cell == "pcs_lane":
            wanted = ["scan_in", "scan_out"] + sorted(SCAN_PORTS)
        else:
            model = design.cells[cell]
            wanted = [pin for pin in model.inputs + list(model.outputs)
                      if not (model.kind == "icg" and pin == model.enable)]
        connections = []
        for pin in wanted:
            if pin in pins:
                referenced.update(pins[pin])
                connections.append(f".{pin}({{{', '.join(reference(net, names) for net in pins[pin])}}})")
        model_name = "lane_stand_in" if cell == "pcs_lane" else cell
        body.append(f"  {model_name} {label} ({', '.join(connections)});")

    chain_count = 35 if level == "pcs_tile" else 4
    other_inputs = sorted(net for net in referenced if is_input(net) and not net.startswith("scan_in["))
    lines = ["module scan_dut (scan_in, scan_out, others);",
             f"  input [{chain_count - 1}:0] scan_in;",
             f"  output [{chain_count - 1}:0] scan_out;",
             f"  input [{max(len(other_inputs), 1) - 1}:0] others;"]
    for index, net in enumerate(other_inputs):
        lines.append(f"  wire {reference(net, names)} = others[{index}];")
    for number in range(chain_count):
        lines.append(f"  wire {reference(f'scan_in[{number}]', names)} = scan_in[{number}];")
    for net in sorted(referenced):
        if not net.startswith("1'b") and not is_input(net):
            lines.append(f"  wire {reference(net, names)};")
    for chain in chains:
        lines.append(f"  assign scan_out[{chain.number}] = {reference(f'scan_out[{chain.number}]', names)};")
    lines += body
    lines.append("endmodule")
    (work / "scan_dut.v").write_text("\n".join(lines) + "\n")
    with open(work / "names.txt", "w") as handle:
        for instance, label in sorted(labels.items(), key=lambda item: int(item[1][1:])):
            handle.write(f"{label} {instance}\n")
    return other_inputs, labels, needed


def reference(net, names):
    return net if net.startswith("1'b") else identifier(net, names)


STAND_IN = """module lane_stand_in (scan_in, scan_out, scan_clk, scan_mode, scan_en);
  input [3:0] scan_in;
  output reg [3:0] scan_out;
  input scan_clk;
  input scan_mode;
  input scan_en;
  always @(posedge scan_clk)
    scan_out <= (scan_mode === 1'b1 && scan_en === 1'b1) ? scan_in : 4'bxxxx;
endmodule
"""


def pattern_of(number, length):
    # the pattern starts 0011 so that both edges and both levels show early, then a 16-bit lfsr
    bits = [0, 0, 1, 1]
    state = 0xACE1 ^ (number * 0x1F3)
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits


def testbench(design, chains, chain_count, other_inputs, probes, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;",
             f"  reg [{chain_count - 1}:0] scan_in;", f"  wire [{chain_count - 1}:0] scan_out;",
             f"  reg [{max(len(other_inputs), 1) - 1}:0] others;",
             f"  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];",
             "  integer cycle;",
             "  scan_dut dut (.scan_in(scan_in), .scan_out(scan_out), .others(others));"]
    index = {net: position for position, net in enumerate(other_inputs)}
    lines.append("  initial begin")
    lines.append("    $readmemb(\"stimulus.txt\", stimulus);")
    # every input but the scan controls stays X, so a shift that leans on functional inputs comes out unknown
    lines.append(f"    others = {{{max(len(other_inputs), 1)}{{1'bx}}}};")
    for net in other_inputs:
        if net == "scan_clk":
            lines.append(f"    others[{index[net]}] = 1'b0;")
        elif net in ("scan_mode", "scan_en"):
            lines.append(f"    others[{index[net]}] = 1'b1;")
    lines.append("    scan_in = stimulus[0];")
    lines.append("    #5;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #4 $display(\"out %0d %b\", cycle, scan_out);")
    if "scan_clk" in index:
        lines.append(f"      #1 others[{index['scan_clk']}] = 1'b1;")
        lines.append(f"      #5 others[{index['scan_clk']}] = 1'b0;")
    else:
        lines.append("      #6;")
    lines.append("    end")
    lines.append("    #1;")
    for chain in chains:
        for position, element in enumerate(chain.elements):
            lines.append(f"    $display(\"state {chain.number} {position} %b\", dut.{probes[element]}.{state_pin(design, element, chain)});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def state_pin(design, element, chain):
    kind = design.kind(element)
    if kind == "macro":
        return f"scan_out[{chain.number % 4}]"
    return "Q" if kind == "latch" else "QN"


def write_description(path, level, source, chains, lengths):
    """Chain order for test: ports, shift clock, length and, for each element from scan-in on, its cell kind
    and whether its scan output carries the scan-in bit inverted."""
    lines = [f"# scan chains of {level}, traced from {source} by scripts/scan_shift.py (generated file)",
             "# chain N: scan_in[N] to scan_out[N], shifted by scan_clk with scan_en = 1 and scan_mode = 1",
             "# element lines: position from scan_in, instance, kind, inversion from scan_in to its scan output"]
    for chain in chains:
        parity = "inverted" if chain.inversions % 2 else "true"
        lines.append(f"chain {chain.number} scan_in[{chain.number}] scan_out[{chain.number}] domain {chain.domain} "
                     f"length {lengths[chain.number]} lockups {chain.lockups} output {parity}")
        kinds = {instance: kind for instance, kind, _inverts in chain.steps}
        for index, element in enumerate(chain.elements):
            kind = {"scan_flop": "flop", "latch": "lockup", "macro": "lane"}[kinds[element]]
            _depth, inversion = chain.expected[index]
            lines.append(f"  {index} {element} {kind} {'inverted' if inversion else 'true'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("--level", required=True, choices=["pcs_lane", "pcs_tile"])
    parser.add_argument("--netlist", help="structural verilog or an OpenROAD database (.odb)")
    parser.add_argument("--stitch-log", help="log of the stitching step, whose chain lengths must match")
    parser.add_argument("--order", help="chain order file written by an earlier run, which must match")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--describe", help="chain-order file for test, written only when every chain shifts")
    parser.add_argument("--lane-lef", default="build/pcs_lane/pcs_lane.lef")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    netlist = args.netlist or f"build/{args.level}/6_final.v"
    source = netlist
    if not os.path.isfile(netlist):
        fail(f"netlist {netlist} is missing")
    work = Path(args.work or f"build/scripts/scan_shift/{args.level}")
    work.mkdir(parents=True, exist_ok=True)
    if args.stitch_log and not os.path.isfile(args.stitch_log):
        fail(f"stitch log {args.stitch_log} is missing")
    if args.order and not os.path.isfile(args.order):
        fail(f"order file {args.order} is missing")

    if netlist.endswith(".odb"):
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {os.path.abspath(netlist)}\nwrite_verilog {(work / 'netlist.v').resolve()}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not (work / "netlist.v").exists():
            fail(f"openroad could not write the netlist of {netlist}")
        netlist = str(work / "netlist.v")

    platform = os.path.join(flow_home, "platforms", "asap7")
    try:
        module = read_netlist(netlist, args.level)
        expand_vectors(module)
        module.instances = [entry for entry in module.instances if entry[2]]
        used = {cell for cell, _instance, _pins in module.instances}
        cells = read_cells(os.path.join(platform, "lib", "NLDM"), used)
        lefs = [os.path.join(platform, "lef", "fakeram_32x46.lef")]
        if args.level == "pcs_tile":
            if not os.path.isfile(args.lane_lef):
                fail(f"lane abstract {args.lane_lef} is missing")
            lefs.append(args.lane_lef)
        macros = macro_directions(lefs)
        unknown = sorted(used - set(cells) - set(macros))
        if unknown:
            fail(f"no Liberty or LEF for {', '.join(unknown[:4])}")
        design = Design(module, cells, macros)

        numbers = list(range(35)) if args.level == "pcs_tile" else list(range(4))
        chains = [trace_chain(design, number, args.level) for number in numbers]
    except Miss as miss:
        fail(str(miss))

    problems = []
    expected_domains = dict(TILE_CHAINS) if args.level == "pcs_tile" else dict(LANE_CHAINS)
    for chain in chains:
        domains = set()
        for flop in chain.flops:
            domains.add(re.sub(r"\d+$", "", clock_source(design, design.net_of(flop, "CLK"))))
        chain.domain = ",".join(sorted(domains)) if domains else "lane"
        expected = expected_domains.get(chain.number)
        if expected and domains != {expected}:
            problems.append(f"chain {chain.number} is clocked from {chain.domain}, expected {expected}")
        misses = lockup_misses(design, chain)
        if misses:
            problems.append(f"chain {chain.number} changes clock tree at {misses[0]} without a lockup latch")
        if args.level == "pcs_lane" and not chain.flops:
            problems.append(f"chain {chain.number} holds no flop")
        if args.level == "pcs_tile" and chain.number < 32 and (chain.flops or chain.lane_stand_ins != 1):
            problems.append(f"chain {chain.number} does not pass exactly through its lane")
        if args.level == "pcs_tile" and chain.number >= 32 and not chain.flops:
            problems.append(f"chain {chain.number} holds no flop")

    on_chains = {flop for chain in chains for flop in chain.flops}
    scan_flops = {instance for instance in design.instances if design.kind(instance) == "scan_flop"}
    off_chain = sorted(scan_flops - on_chains)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")

    recorded = {}
    if args.stitch_log:
        for number, length in re.findall(r"Scan chain (\d+) holds (\d+) flops", Path(args.stitch_log).read_text()):
            recorded[int(number)] = int(length)
        if not recorded:
            problems.append(f"{args.stitch_log} records no chain length")
    for chain in chains:
        if chain.number in recorded and recorded[chain.number] != len(chain.flops):
            problems.append(f"chain {chain.number} holds {len(chain.flops)} flops, the stitching recorded {recorded[chain.number]}")
    if args.level == "pcs_tile" and recorded and set(recorded) != set(TILE_CHAINS):
        problems.append(f"stitching recorded chains {sorted(recorded)}")
    if args.level == "pcs_lane" and recorded and set(recorded) != set(LANE_CHAINS):
        problems.append(f"stitching recorded chains {sorted(recorded)}")

    with open(work / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.number} " + " ".join(chain.elements) + "\n")
    if args.order:
        previous = {}
        for line in Path(args.order).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "chain":
                previous[int(fields[1])] = fields[2:]
        for chain in chains:
            if previous.get(chain.number) != chain.elements:
                problems.append(f"chain {chain.number} order differs from {args.order}")

    # simulation of the chains alone
    chain_count = len(numbers)
    for stale in ("shift.log", "scan_sim"):
        if (work / stale).exists():
            (work / stale).unlink()
    try:
        other_inputs, probes, needed = write_reduced(design, chains, work, args.level)
    except Miss as miss:
        fail(str(miss))
    lengths = {chain.number: len(chain.flops) + chain.lane_stand_ins for chain in chains}
    cycles = max(lengths.values()) + PATTERN_BITS
    patterns = {chain.number: pattern_of(chain.number, cycles) for chain in chains}
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[number][cycle]) for number in reversed(numbers)) + "\n")
    (work / "scan_tb.v").write_text(testbench(design, chains, chain_count, other_inputs, probes, cycles))
    models = [cells[cell].model() for cell in sorted({design.instances[i][0] for i in needed} & set(cells))]
    (work / "cells.v").write_text("\n\n".join(models) + "\n\n" + STAND_IN)
    compile_run = subprocess.run(["iverilog", "-g2005", "-o", "scan_sim", "scan_tb.v", "scan_dut.v", "cells.v"],
                                 cwd=work, capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail("iverilog could not compile the chains: " + (compile_run.stderr.strip().splitlines() or ["no message"])[-1])
    try:
        sim = subprocess.run(["vvp", "-n", "scan_sim"], cwd=work, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    (work / "shift.log").write_text(sim.stdout + sim.stderr)
    outputs = {}
    states = {}
    for line in sim.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["out"]:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["state"]:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if len(outputs) != cycles:
        fail(f"simulation stopped after {len(outputs)} of {cycles} cycles")

    results = {}
    for chain in chains:
        position = numbers.index(chain.number)
        length = lengths[chain.number]
        parity = chain.inversions % 2
        seen = [outputs[cycle][position] for cycle in range(cycles)]
        errors = []
        early = [cycle for cycle in range(length) if seen[cycle] in "01"]
        if early:
            errors.append(f"known output at cycle {early[0]}, before the chain is full")
        for cycle in range(length, cycles):
            expected = str(patterns[chain.number][cycle - length] ^ parity)
            if seen[cycle] != expected:
                errors.append(f"cycle {cycle} gave {seen[cycle]} for {expected}")
                break
        # each element holds the bit it was last given, so the order is seen in place
        for index, element in enumerate(chain.elements):
            depth, inversion = chain.expected[index]
            expected = str(patterns[chain.number][cycles - 1 - depth] ^ inversion)
            if states.get((chain.number, index)) != expected:
                errors.append(f"element {index} ({element}) holds {states.get((chain.number, index))}, expected {expected}")
                break
        results[chain.number] = errors

    print(f"{NAME}: {args.level} from {source}")
    print(f"{'chain':>5}  {'domain':<9} {'flops':>5} {'lockups':>7} {'buffers':>7} {'parity':>6}  result")
    for chain in chains:
        length = str(len(chain.flops)) if chain.flops else "lane"
        verdict = "shifts" if not results[chain.number] else results[chain.number][0]
        print(f"{chain.number:>5}  {chain.domain:<9} {length:>5} {chain.lockups:>7} {chain.buffers:>7} "
              f"{'inv' if chain.inversions % 2 else 'true':>6}  {verdict}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, cells simulated {len(needed)}, cycles {cycles}")
    if args.level == "pcs_tile":
        print("note: each lane is a one-stage stand-in here, its own chains are shifted at the lane level")
    for chain in chains:
        problems += [f"chain {chain.number}: {error}" for error in results[chain.number]]
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        fail(problems[0])
    if args.describe:
        write_description(Path(args.describe), args.level, source, chains, lengths)
        print(f"chain order written to {args.describe}")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"cannot run, {error.filename} is missing")
