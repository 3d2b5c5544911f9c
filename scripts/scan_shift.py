#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist"]
RESULTS = "build/{0}/results/ihp-sg13g2/{0}/base"

# Cells with no function that the kit gives no Verilog or Liberty view of.
PASSIVE = {"bondpad_70x70": "module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n"}

# Each level: its scan ports and the pins held in shift mode. Every other input is left
# unknown in the structural check and driven with random data in the simulation.
LEVELS = {
    "rake": {
        "scan_in": "scan_in[{}]",
        "scan_out": "scan_out[{}]",
        "held": {"scan_en": 1, "rst_n": 1},
        "clock": "clk_core",
    },
    "yser_fld": {
        "scan_in": "smp_data[{}]",
        "scan_out": "sym_data[{}]",
        "held": {"test_mode": 1, "scan_en": 1, "rst_n": 1},
        "clock": "clk_core",
    },
}
CHAINS = 4

# Flops whose contents reset something in function mode (review finding R7).
RESET_BITS = re.compile(r"ctrl_dp_reset|ctrl_smp_reset|rst_sync")


class Failure(Exception):
    pass


# CELL MODELS
# Run-time copy of the kit's cell models. The specify blocks go, and every delayed_ signal
# of a timing check is tied to its pin, because Verilator ignores $setuphold and would
# leave them undriven. A Q delay lets zero-delay Icarus clock a flop behind a deeper branch
# of the tree before the flop ahead of it changes.
def cell_models(out_dir, q_delay=None):
    source = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not source.is_file():
        raise Failure(f"no cell models at {source}")
    text = source.read_text()

    def tie(match):
        names = re.findall(r"delayed_(\w+)", match.group(0))
        return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)

    text = re.sub(r"wire\s+delayed_[^;]*;", tie, text)
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)

    if q_delay is not None:
        modules = text.split("endmodule")
        for index, module in enumerate(modules):
            if re.search(r"\bihp_(dff|latch)\w*\s*\(", module):
                modules[index] = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({q_delay}) (\1,", module)
        text = "endmodule".join(modules)

    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / ("cells_qdelay.v" if q_delay is not None else "cells.v")
    target.write_text(text)
    return [target, KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]


def macro_models(out_dir):
    stubs = out_dir / "passive.v"
    stubs.write_text("".join(PASSIVE.values()))
    files = [stubs, KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    files += [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAMS]
    files.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in files:
        if not path.is_file():
            raise Failure(f"no model at {path}")
    return files


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}                     # pin -> direction
        self.functions = {}                # output pin -> compiled function
        self.refs = {}                     # output pin -> input pins it reads
        self.power = set()
        self.kind = "comb"
        self.clear = None
        self.preset = None


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(1 - {primary()})"
        elif token == "(":
            value = alternation()
            if take() != ")":
                raise Failure(f"bad Liberty function {text!r}")
            value = f"({value})"
        elif token in ("0", "1"):
            value = token
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise Failure(f"bad Liberty function {text!r}")
        while peek() == "'":
            take()
            value = f"(1 - {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternation():
        value = conjunction()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = alternation()
    if position != len(tokens):
        raise Failure(f"bad Liberty function {text!r}")
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return eval(f"lambda v: {code}"), names


def read_liberty(paths):
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no Liberty file {path}")
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                opened = group_open.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.kind = "flop" if kind == "ff" else "latch"
                    elif cell and len(stack) == 3 and kind == "pg_pin":
                        cell.power.add(name)
                    for _ in range(line[opened.end():].count("{")):
                        stack.append(("", ""))
                    for _ in range(line[opened.end():].count("}")):
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                if cell and len(stack) >= 2:
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        inner = stack[-1]
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "icg"
                        elif len(stack) == 3 and inner[0] in ("pin", "bus"):
                            if key == "direction":
                                cell.pins[inner[1]] = value
                            elif key == "function":
                                cell.functions[inner[1]] = value
                        elif len(stack) == 3 and inner[0] in ("ff", "latch"):
                            if key == "clear":
                                cell.clear = value
                            elif key == "preset":
                                cell.preset = value
                for _ in range(line.count("{")):
                    stack.append(("", ""))
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    # Outputs of sequential cells read their state, so only their presence is kept.
    for cell in cells.values():
        compiled = {}
        for pin, text in cell.functions.items():
            if cell.kind == "comb":
                compiled[pin], cell.refs[pin] = parse_function(text)
            else:
                compiled[pin] = None
        cell.functions = compiled
        for attr in ("clear", "preset"):
            text = getattr(cell, attr)
            if text:
                setattr(cell, attr, parse_function(text))
    return cells


def liberty_files():
    files = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    files += [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in SRAMS]
    return files


# VERILOG NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}                   # name -> (msb, lsb)
        self.directions = {}
        self.assigns = []
        self.instances = []                # (cell, name, {pin: [bits]}, line)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"$const{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["$constx"] * width
    value = int(digits, base)
    return [f"$const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    tokens = tokenize(path.read_text(), path)
    modules = {}
    position = 0

    def where():
        return f"{path}:{tokens[min(position, len(tokens) - 1)][2]}"

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise Failure(f"{where()}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bit_range():
        take("[")
        msb = int(take()[1])
        if peek() == ":":
            take(":")
            lsb = int(take()[1])
        else:
            lsb = msb
        take("]")
        return msb, lsb

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, value, _ = take()
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise Failure(f"{where()}: cannot read expression at {value!r}")
        if peek() == "[":
            msb, lsb = bit_range()
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        if value in module.widths:
            msb, lsb = module.widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    while position < len(tokens):
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() in ("input", "output", "inout"):
                    raise Failure(f"{where()}: ANSI port lists are not read")
                module.ports.append(take()[1])
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            word = peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                take()
                width = bit_range() if peek() == "[" else None
                while True:
                    name = take()[1]
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise Failure(f"{where()}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = take()[1]
                line = tokens[position - 1][2]
                if peek() == "#":
                    raise Failure(f"{where()}: parameters on cell {cell} are not read")
                name = take()[1]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins, line))
        take("endmodule")
    return modules


# FLAT DESIGN
class Design:
    def __init__(self, cells):
        self.cells = cells
        self.parent = {}
        self.instances = []                # (name, cell, {pin: net})
        self.ports = {}                    # bit -> direction

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def alias(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("$const") or (second in self.ports and not first.startswith("$const")):
            first, second = second, first
        self.parent[second] = first

    def add_module(self, modules, module, prefix, binding):
        def net(bit):
            if bit.startswith("$const"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.alias(net(left), net(right))
        for cell_name, name, pins, line in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                inner = {}
                for port in child.ports:
                    if port not in pins:
                        continue
                    if port in child.widths:
                        msb, lsb = child.widths[port]
                        step = -1 if msb >= lsb else 1
                        port_bits = [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
                    else:
                        port_bits = [port]
                    outer = pins[port]
                    if not outer:
                        continue
                    if len(outer) != len(port_bits):
                        raise Failure(f"{prefix}{name}: port {port} has {len(port_bits)} bits, "
                                      f"connection has {len(outer)}")
                    for inside, outside in zip(port_bits, outer):
                        inner[inside] = net(outside)
                self.add_module(modules, child, f"{prefix}{name}/", inner)
                continue
            cell = self.cells.get(cell_name)
            if cell_name in PASSIVE:
                continue
            if cell is None:
                if any(pins.values()):
                    raise Failure(f"cell {cell_name} of {prefix}{name} is in no Liberty file")
                continue
            connections = {}
            for pin, bits in pins.items():
                if pin in cell.power or not bits:
                    continue
                if pin not in cell.pins:
                    raise Failure(f"{prefix}{name} ({cell_name}) has no pin {pin}")
                if len(bits) == 1:
                    connections[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
            self.instances.append((prefix + name, cell, connections))

    def build(self, modules, top):
        module = modules[top]
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise Failure(f"port {port} of {top} has no direction")
            if port in module.widths:
                msb, lsb = module.widths[port]
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction
        self.add_module(modules, module, "", {})
        self.instances = [(name, cell, {pin: self.find(net) for pin, net in pins.items()})
                          for name, cell, pins in self.instances]
        self.drivers = {}
        self.loads = {}
        for index, (name, cell, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell.pins.get(base) or cell.pins.get(pin)
                if pin in cell.functions or direction == "output":
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))


# SHIFT-MODE CONSTANTS
def propagate(design, held):
    values = {"$const0": 0, "$const1": 1}
    for port, value in held.items():
        if port not in design.ports:
            raise Failure(f"no port {port}")
        values[design.find(port)] = value
    queue = list(range(len(design.instances)))
    queued = set(queue)
    while queue:
        index = queue.pop()
        queued.discard(index)
        name, cell, pins = design.instances[index]
        if cell.kind != "comb":
            continue
        for pin, function in cell.functions.items():
            if function is None or pin not in pins:
                continue
            output = pins[pin]
            if output in values:
                continue
            value = settled(function, cell.refs[pin], pins, values)
            if value is None:
                continue
            values[output] = value
            for load, _ in design.loads.get(output, []):
                if load not in queued:
                    queued.add(load)
                    queue.append(load)
    return values


def settled(function, refs, pins, values, force=None):
    known = {}
    unknown = []
    for ref in refs:
        net = pins.get(ref)
        if force is not None and ref == force[0]:
            known[ref] = force[1]
        elif net is not None and net in values:
            known[ref] = values[net]
        else:
            unknown.append(ref)
    if len(unknown) > 10:
        return None
    results = set()
    for combination in itertools.product((0, 1), repeat=len(unknown)):
        known.update(zip(unknown, combination))
        results.add(function(known))
        if len(results) > 1:
            return None
    return results.pop()


def follows(cell, pins, values, input_pin, output_pin):
    """Polarity of output_pin as a function of input_pin alone, or None."""
    function = cell.functions.get(output_pin)
    if function is None or input_pin not in cell.refs[output_pin]:
        return None
    results = []
    for level in (0, 1):
        result = settled(function, cell.refs[output_pin], pins, values, (input_pin, level))
        if result is None:
            return None
        results.append(result)
    if results[0] == results[1]:
        return None
    return results[1]


# CHAIN TRACE
class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []                 # (instance, kind, polarity at its input)
        self.end = None
        self.invert = 0
        self.errors = []

    @property
    def flops(self):
        return sum(1 for element in self.elements if element[1] == "flop")

    @property
    def latches(self):
        return sum(1 for element in self.elements if element[1] == "latch")


def next_elements(design, values, start_nets):
    """Sequential inputs and ports reached from start_nets through cells that pass one input."""
    found = []
    seen = set()
    todo = list(start_nets)
    while todo:
        net, polarity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.ports.get(net) in ("output", "inout"):
            found.append(("port", net, polarity))
        for index, pin in design.loads.get(net, []):
            name, cell, pins = design.instances[index]
            if cell.kind == "flop":
                if pin == "SCD" and values.get(pins.get("SCE")) == 1:
                    found.append(("flop", index, polarity))
            elif cell.kind == "latch":
                if pin == "D":
                    found.append(("latch", index, polarity))
            elif cell.kind == "comb":
                for output_pin in cell.functions:
                    if output_pin not in pins:
                        continue
                    passed = follows(cell, pins, values, pin, output_pin)
                    if passed is not None:
                        todo.append((pins[output_pin], polarity ^ (1 - passed)))
    return found


def output_nets(cell, pins, polarity):
    nets = []
    if "Q" in pins:
        nets.append((pins["Q"], polarity))
    if "Q_N" in pins:
        nets.append((pins["Q_N"], 1 - polarity))
    return nets


def trace_chain(design, values, level, index):
    chain = Chain(index)
    start = design.find(LEVELS[level]["scan_in"].format(index))
    expected = design.find(LEVELS[level]["scan_out"].format(index))
    nets = [(start, 0)]
    visited = set()
    while True:
        found = next_elements(design, values, nets)
        sequential = [item for item in found if item[0] != "port"]
        ports = [item for item in found if item[0] == "port"]
        if len(sequential) > 1:
            names = ", ".join(design.instances[item[1]][0] for item in sequential[:4])
            chain.errors.append(f"chain {index} forks after {len(chain.elements)} elements into {names}")
            return chain
        if sequential:
            kind, instance, polarity = sequential[0]
            if instance in visited:
                chain.errors.append(f"chain {index} loops back to {design.instances[instance][0]}")
                return chain
            visited.add(instance)
            name, cell, pins = design.instances[instance]
            chain.elements.append((name, kind, polarity))
            nets = output_nets(cell, pins, polarity)
            continue
        target = [item for item in ports if item[1] == expected]
        if target:
            chain.end = expected
            chain.invert = target[0][2]
        elif ports:
            chain.end = ports[0][1]
            chain.invert = ports[0][2]
            chain.errors.append(f"chain {index} ends at {chain.end}, not at {expected}")
        else:
            last = chain.elements[-1][0] if chain.elements else start
            chain.errors.append(f"chain {index} stops after {last}: no scan input or port follows")
        return chain


def clock_source(design, values, net):
    """Port that clocks a pin in shift mode, or a reason why none does."""
    for _ in range(200):
        if design.ports.get(net) == "input":
            return net, None
        driver = design.drivers.get(net)
        if driver is None:
            return None, f"undriven clock net {net}"
        index, output_pin = driver
        name, cell, pins = design.instances[index]
        if cell.kind == "icg":
            enables = [values.get(pins[pin]) for pin in ("GATE", "SCE") if pin in pins]
            if 1 not in enables:
                return None, f"clock gate {name} is not forced on"
            net = pins["CLK"]
            continue
        if cell.kind != "comb":
            return None, f"clock comes from {name} ({cell.name})"
        passing = [pin for pin in cell.refs.get(output_pin, [])
                   if pin in pins and follows(cell, pins, values, pin, output_pin) is not None]
        if len(passing) != 1:
            return None, f"clock cell {name} ({cell.name}) passes no single input"
        net = pins[passing[0]]
    return None, "clock path longer than 200 cells"


def structure(design, values, level, chains):
    problems = []
    on_chain = set()
    for chain in chains:
        on_chain.update(element[0] for element in chain.elements)

    clock = design.find(LEVELS[level]["clock"])
    scan_flops = 0
    for name, cell, pins in design.instances:
        if cell.kind not in ("flop", "latch"):
            continue
        if cell.kind == "flop":
            if "SCD" not in pins:
                problems.append(f"flop {name} ({cell.name}) has no scan input")
                continue
            scan_flops += 1
            if values.get(pins.get("SCE")) != 1:
                problems.append(f"scan enable of {name} is not held at 1 in shift")
            if name not in on_chain:
                problems.append(f"flop {name} is on no chain")
        for attr, label in (("clear", "reset"), ("preset", "set")):
            control = getattr(cell, attr)
            if control is None:
                continue
            function, refs = control
            active = settled(function, refs, pins, values)
            if active != 0:
                source = " ".join(f"{ref}={pins.get(ref)}" for ref in refs)
                problems.append(f"{label} of {name} is not held off in shift ({source})")
        clock_pin = "CLK" if "CLK" in pins else "GATE_N" if "GATE_N" in pins else "GATE"
        source, reason = clock_source(design, values, pins.get(clock_pin))
        if source != clock:
            problems.append(f"clock of {name}: {reason or 'comes from ' + str(source)}")
    return scan_flops, problems


# SIMULATION
def simulate(args, level, chains, netlists, out_dir):
    lengths = [chain.flops if chain.end else -1 for chain in chains]
    cycles = 2 * max(max(lengths), 1) + 64
    plusargs = [f"+seed={args.seed}", f"+cycles={cycles}", f"+dump={out_dir / 'streams.txt'}"]
    for chain in chains:
        plusargs += [f"+length{chain.index}={lengths[chain.index]}", f"+invert{chain.index}={chain.invert}"]

    tb = ROOT / "tb" / "scan_shift_tb.sv"
    defines = ["-DFUNCTIONAL"] + (["-DSCAN_RAKE"] if level == "rake" else [])
    build_log = out_dir / "build.log"
    run_log = out_dir / "sim.log"
    start = time.time()
    if args.simulator == "icarus":
        models = cell_models(out_dir, q_delay="0.1") + macro_models(out_dir)
        command = ["iverilog", "-g2012", "-o", str(out_dir / "scan.vvp"), "-s", "scan_shift_tb",
                   *defines, str(tb), *map(str, netlists), *map(str, models)]
        run = ["vvp", "-n", str(out_dir / "scan.vvp"), *plusargs]
    else:
        # The kit declares every pad pin inout, so Verilator sees the input pads drive the
        # chip's input ports (ASSIGNIN). -O0 halves the C++ build and costs seconds of run.
        models = cell_models(out_dir) + macro_models(out_dir)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                   "-Wno-ASSIGNIN",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-CFLAGS", "-O0", "--output-split", "20000",
                   "--Mdir", str(out_dir / "obj"), "-o", "scan_sim",
                   *defines, str(tb), *map(str, netlists), *map(str, models)]
        run = [str(out_dir / "obj" / "scan_sim"), *plusargs, "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]

    with open(build_log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{args.simulator} build timed out after {args.timeout} s ({build_log})")
    if result.returncode != 0:
        tail = build_log.read_text().strip().splitlines()[-5:]
        raise Failure(f"{args.simulator} build failed ({build_log}): " + " | ".join(tail))
    built = time.time()
    print(f"built with {args.simulator} in {built - start:.0f} s")

    with open(run_log, "w") as log:
        try:
            result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=out_dir)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation timed out after {args.timeout} s ({run_log})")
    print(f"simulated {cycles} cycles in {time.time() - built:.0f} s")
    return read_results(run_log, result.returncode, chains, cycles)


SCAN_LINE = re.compile(r"SCAN chain (\d+) length (-?\d+) invert (\d) checked (\d+) mismatches (\d+) "
                       r"first (-?\d+) unknown (\d+)$")


def read_results(run_log, returncode, chains, cycles):
    results = {}
    done = False
    problems = []
    for line in run_log.read_text().splitlines():
        if line.startswith("SCAN"):
            match = SCAN_LINE.match(line)
            if match:
                values = [int(field) for field in match.groups()]
                results[values[0]] = dict(zip(("length", "invert", "checked", "mismatches", "first",
                                               "unknown"), values[1:]))
            elif line == f"SCAN done cycles {cycles}":
                done = True
            else:
                problems.append(f"unparsed testbench line: {line}")
        elif re.search(r"%Error|ERROR|Assertion|Segmentation", line):
            problems.append(f"simulator: {line.strip()}")
    if returncode != 0:
        problems.append(f"simulation exited with {returncode} ({run_log})")
    if not done:
        problems.append(f"simulation did not finish its {cycles} cycles ({run_log})")
    for chain in chains:
        if chain.index not in results:
            problems.append(f"no result for chain {chain.index}")
    return results, problems


def diagnose(streams_path, index):
    """Name the input and delay that the failing output follows, if any."""
    if not streams_path.is_file():
        return ""
    inputs = []
    outputs = []
    for line in streams_path.read_text().split("\n"):
        if line:
            sent, seen = line.split()
            inputs.append(sent[::-1])
            outputs.append(seen[::-1])
    total = len(outputs)
    for source in range(CHAINS):
        for invert in (0, 1):
            for delay in range(1, total // 2):
                window = range(delay, total)
                if all(outputs[cycle][index] in "01"
                       and int(outputs[cycle][index]) == int(inputs[cycle - delay][source]) ^ invert
                       for cycle in window):
                    flip = ", inverted" if invert else ""
                    return f"output follows scan input {source} delayed by {delay}{flip}"
    return "output follows no scan input at any delay"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--rake-netlist", help="rake netlist linked into the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    if args.seed is None:
        args.seed = int.from_bytes(os.urandom(4), "little") & 0x7FFFFFFF
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    level = args.level
    netlist = Path(args.netlist or ROOT / RESULTS.format(level) / "6_final.v")
    netlists = [netlist]
    if level == "yser_fld":
        netlists.append(Path(args.rake_netlist or ROOT / RESULTS.format("rake") / "6_final.v"))
    print(f"level {level}, seed {args.seed}, simulator {args.simulator}")
    for path in netlists:
        print(f"netlist {path}")

    try:
        modules = {}
        for path in netlists:
            for name, module in read_verilog(path).items():
                if name in modules:
                    raise Failure(f"module {name} is defined twice")
                modules[name] = module
        if level not in modules:
            raise Failure(f"no module {level} in {netlist}")
        if level == "yser_fld" and "rake" not in modules:
            raise Failure("the rake netlist defines no module rake")
        design = Design(read_liberty(liberty_files()))
        design.build(modules, level)
        values = propagate(design, LEVELS[level]["held"])
        chains = [trace_chain(design, values, level, index) for index in range(CHAINS)]
        scan_flops, problems = structure(design, values, level, chains)
    except Failure as error:
        print(f"FAIL scan_shift {level}: {error}")
        return 1

    failures = []
    for chain in chains:
        failures += chain.errors
    failures += problems
    chain_flops = sum(chain.flops for chain in chains)
    print(f"{len(design.instances)} cells, {scan_flops} scan flops, {chain_flops} on the chains")

    with open(out_dir / "chains.txt", "w") as listing:
        for chain in chains:
            for position, (name, kind, polarity) in enumerate(chain.elements):
                listing.write(f"{chain.index} {position} {kind} {'inverted ' if polarity else ''}{name}\n")

    results = {}
    if not args.trace_only:
        try:
            results, sim_problems = simulate(args, level, chains, netlists, out_dir)
            failures += sim_problems
        except Failure as error:
            failures.append(str(error))

    # REPORT
    rows = ["| Chain | Length | Flops | Latches | Reset bits | Cycles checked | Result | First mismatch |",
            "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for chain in chains:
        reset_bits = [f"{position}" for position, element in enumerate(chain.elements)
                      if RESET_BITS.search(element[0])]
        result = results.get(chain.index)
        if args.trace_only:
            verdict, first, checked = "traced", "-", "-"
        elif result is None:
            verdict, first, checked = "FAIL", "no result", "-"
        else:
            checked = str(result["checked"])
            good = (result["mismatches"] == 0 and result["unknown"] == 0 and result["checked"] > 0
                    and not chain.errors)
            verdict = "pass" if good else "FAIL"
            first = "-"
            if result["first"] >= 0:
                first = f"cycle {result['first']} ({diagnose(out_dir / 'streams.txt', chain.index)})"
                failures.append(f"chain {chain.index}: {result['mismatches']} mismatches, "
                                f"{result['unknown']} unknown, first at {first}")
            elif not good and not chain.errors:
                failures.append(f"chain {chain.index}: nothing checked")
        rows.append(f"| {chain.index} | {chain.flops} | {chain.flops} | {chain.latches} | "
                    f"{len(reset_bits)} | {checked} | {verdict} | {first} |")
    report = "\n".join(rows)
    print(report)
    for chain in chains:
        names = [element[0] for element in chain.elements if RESET_BITS.search(element[0])]
        if names:
            print(f"chain {chain.index} reset bits: {', '.join(names)}")
    (out_dir / "report.md").write_text(report + "\n")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more problems, not listed")
    if failures:
        print(f"FAIL scan_shift {level}: {len(failures)} problems")
        return 1
    if args.trace_only:
        print(f"PASS scan_shift {level}: {CHAINS} chains traced, simulation not run")
        return 0
    print(f"PASS scan_shift {level}: {CHAINS} chains, {chain_flops} flops, seed {args.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
