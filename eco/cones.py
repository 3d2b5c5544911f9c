#!/usr/bin/env python3
"""Finds the registers of the changed units whose fan-in cones differ between the frozen and
the patched synthesis, and writes the patched cones as a Tcl plan for eco/apply.tcl."""
import argparse
import fnmatch
import hashlib
import pathlib
import random
import re
import sys

CELL_PATTERN = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_PATTERN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
CONSTANT_PATTERN = re.compile(r"^\d+'[hbd]([01])$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_directions(libraries):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    for path in libraries:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin:
                directions[cell][re.sub(r"\[\d+\]$", "", pin)] = found.group(1)
                directions[cell][pin] = found.group(1)
    return directions


def read_functions(libraries):
    """Output functions of the combinational cells, as Python expressions over the pins."""
    functions = {}
    for path in libraries:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
    return functions


def read_sequential(libraries):
    """Cells with a flip-flop or latch group."""
    sequential = set()
    for path in libraries:
        cell = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    return sequential


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        current = None
        for line in pathlib.Path(path).read_text().splitlines():
            if current is None:
                found = CELL_PATTERN.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (net_name(found.group(2)), found.group(1), {})
                continue
            found = PIN_PATTERN.match(line)
            if found:
                current[2][found.group(1)] = net_name(found.group(2))
            if line.strip().startswith(");"):
                name, master, pins = current
                self.cells[name] = (master, pins)
                for pin, net in pins.items():
                    if directions.get(master, {}).get(pin) == "output":
                        self.driver[net] = (name, pin)
                current = None
        if not self.cells:
            sys.exit(f"FAIL {path}: no cell instances read")


def boundary(netlist, net, sequential, combinational):
    """The boundary reference of a net, or None when a combinational cell drives it."""
    constant = CONSTANT_PATTERN.match(net)
    if constant:
        return ("const", constant.group(1))
    driver = netlist.driver.get(net)
    if driver is None:
        return ("port", net)
    name, pin = driver
    master = netlist.cells[name][0]
    if master.startswith("sg13g2_tie"):
        return ("const", "1" if "hi" in master else "0")
    if master in sequential or master not in combinational:
        return ("pin", name, pin)
    return None


def cone_hash(netlist, net, sequential, combinational, memo, directions):
    if net in memo:
        return memo[net]
    edge = boundary(netlist, net, sequential, combinational)
    if edge is not None:
        memo[net] = " ".join(edge)
        return memo[net]
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    inputs = [
        input_pin + "=" + cone_hash(netlist, pins[input_pin], sequential, combinational, memo, directions)
        for input_pin in sorted(pins)
        if directions[master].get(input_pin) == "input"]
    memo[net] = hashlib.sha1(" ".join([master, pin] + inputs).encode()).hexdigest()
    return memo[net]


VECTORS = 1024


def simulate(netlist, net, sequential, combinational, functions, inputs, memo, random, vectors=VECTORS):
    """The net's values over random patterns of the boundary signals, which both netlists
    share through inputs."""
    if net in memo:
        return memo[net]
    mask = (1 << vectors) - 1
    edge = boundary(netlist, net, sequential, combinational)
    if edge is not None:
        if edge[0] == "const":
            value = mask if edge[1] == "1" else 0
        else:
            value = inputs.setdefault(edge, random.getrandbits(vectors))
        memo[net] = value
        return value
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    values = {input_pin: simulate(netlist, input_net, sequential, combinational, functions, inputs, memo, random,
                                  vectors)
              for input_pin, input_net in pins.items() if input_pin != pin}
    memo[net] = eval(functions[master][pin], {}, {"v": values}) & mask
    return memo[net]


def support(netlist, net, sequential, combinational, memo):
    """The boundary signals that a net's cone reads."""
    if net in memo:
        return memo[net]
    edge = boundary(netlist, net, sequential, combinational)
    if edge is not None:
        memo[net] = frozenset([edge]) if edge[0] != "const" else frozenset()
        return memo[net]
    name, pin = netlist.driver[net]
    found = frozenset()
    for input_pin, input_net in netlist.cells[name][1].items():
        if input_pin != pin:
            found |= support(netlist, input_net, sequential, combinational, memo)
    memo[net] = found
    return found


def cone_cells(netlist, net, sequential, combinational, found, reused):
    stack = [net]
    while stack:
        net = stack.pop()
        if boundary(netlist, net, sequential, combinational) is not None or net in reused:
            continue
        name, _ = netlist.driver[net]
        if name in found:
            continue
        found.add(name)
        stack.extend(netlist.cells[name][1].values())


def tcl_reference(netlist, net, sequential, combinational, internal, reused, final_cells, final_nets):
    edge = boundary(netlist, net, sequential, combinational)
    if edge is None and net in reused:
        return "{old {%s}}" % reused[net]
    if edge is None:
        return "{net %s}" % internal[net]
    if edge[0] == "const":
        return "{const %s}" % edge[1]
    if edge[0] == "port":
        return "{port {%s}}" % edge[1]
    if edge[1] not in final_cells:
        # The closed layout can hold a register under another name (the pilot-filter chip's
        # u_time_base.frame_cycle[5] is _41934_ there), so it is read by its output net.
        output = netlist.cells[edge[1]][1][edge[2]]
        if output not in final_nets:
            sys.exit(f"FAIL register {edge[1]} is neither an instance nor an output net of the closed database")
        return "{old {%s}}" % output
    return "{pin {%s} %s}" % (edge[1], edge[2])


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell")
    parser.add_argument("--final", required=True, help="netlist of the closed database, whose nets can be reused")
    parser.add_argument("--unit", action="append", required=True, help="register name prefix of a changed unit")
    parser.add_argument("--changed", action="append", default=[],
                        help="REGISTER/PIN pattern of the register pins whose function the patch changes")
    parser.add_argument("--out", required=True, help="Tcl plan")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cells' and nets' names")
    parser.add_argument("--named-only", action="store_true",
                        help="reuse only named nets, for a frozen netlist from another synthesis than the closed database's")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    sequential = read_sequential(args.lib)
    combinational = {cell for cell in directions if cell.startswith("sg13g2_") and cell not in sequential
                     and not cell.startswith("sg13g2_IOPad") and not cell.startswith("sg13g2_tie")}
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    for netlist in (frozen, patched):
        missing = {master for master, _ in netlist.cells.values() if master not in directions}
        if missing:
            sys.exit(f"FAIL no Liberty view of {sorted(missing)}")
        blind = {master for master, _ in netlist.cells.values()
                 if master in combinational | sequential and "output" not in directions[master].values()}
        if blind:
            sys.exit(f"FAIL no output pin read for {sorted(blind)}")

    registers = sorted(name for name, (master, _) in patched.cells.items()
                       if master in sequential and any(name.startswith(unit) for unit in args.unit))
    removed = sorted(name for name, (master, _) in frozen.cells.items()
                     if master in sequential and any(name.startswith(unit) for unit in args.unit)
                     and name not in patched.cells)
    functions = read_functions(args.lib)
    rng = random.Random(1)
    inputs = {}
    patched_values = {}
    frozen_values = {}
    agreeing = 0
    differing = []
    frozen_memo = {}
    patched_memo = {}
    sinks = []
    for name in registers:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) != "input" or pin == "CLK":
                continue
            new = cone_hash(patched, net, sequential, combinational, patched_memo, directions)
            old = None
            if name in frozen.cells and pin in frozen.cells[name][1]:
                old = cone_hash(frozen, frozen.cells[name][1][pin], sequential, combinational,
                                frozen_memo, directions)
            listed = any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in args.changed)
            if new != old and old is not None and not listed:
                # Synthesis of the patched RTL maps unchanged logic afresh, so a cone that
                # differs in structure alone keeps its frozen cells. It must agree on random
                # patterns, and the sign-off's equivalence check proves the result against the
                # patched netlist.
                same = simulate(patched, net, sequential, combinational, functions, inputs, patched_values, rng) == \
                    simulate(frozen, frozen.cells[name][1][pin], sequential, combinational, functions, inputs,
                             frozen_values, rng)
                if not same:
                    differing.append(f"{name}/{pin}")
                agreeing += 1
                continue
            if new != old or listed:
                sinks.append((name, pin, net))

    if differing:
        sys.exit(f"FAIL {len(differing)} register pins outside the changed registers differ in value, "
                 f"for example {differing[:5]}")

    # A patched net whose cone equals that of a frozen net still in the closed database is
    # read from that net, so that logic the change shares with the frozen design is not copied.
    final_nets = set(net_name(name) for name in re.findall(r"^\s*wire\s+(\\\S+|\S+?)\s*;", pathlib.Path(args.final).read_text(), re.M))
    if not final_nets:
        sys.exit(f"FAIL {args.final}: no wires read")
    final_cells = set(net_name(name) for name in re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", pathlib.Path(args.final).read_text(), re.M))
    if not final_cells:
        sys.exit(f"FAIL {args.final}: no cell instances read")
    # A second ECO's frozen netlist is the first ECO's synthesis, whose unnamed nets and
    # cells (_123_) are not those of the closed database, so only names from the RTL are read.
    if args.named_only:
        final_nets = set(net for net in final_nets if not re.match(r"^_\d+_$", net))
        final_cells = set(cell for cell in final_cells if not re.match(r"^_\d+_$", cell))
    frozen_by_hash = {}
    for net in frozen.driver:
        if net in final_nets and boundary(frozen, net, sequential, combinational) is None:
            frozen_by_hash.setdefault(cone_hash(frozen, net, sequential, combinational, frozen_memo, directions), net)
    # A patched net that synthesis mapped in another structure is still read from the closed
    # database when a frozen net there reads the same boundary signals and has the same values
    # on 8192 random patterns, such as the sector sums' adders behind the RAM's write data.
    # Random patterns alone would match a register's enable-gated input to the frozen one
    # whatever its data, so the boundary signals must agree too, and nets that are nearly
    # constant on the patterns are left out. A match found so is taken only if it holds on
    # 2^18 further patterns: with 8192 alone, two nets of the weight stores' cones matched
    # frozen ones that differ on about one pattern in 32,768 (a report step, a stream number
    # and a count at once), and sign-off's equivalence check failed the changed chip on the
    # stores of stream 8. That check still proves the result against the patched netlist.
    match_vectors = 8192
    confirm_vectors = 1 << 18
    confirm_inputs = {}
    frozen_confirm = {}
    patched_confirm = {}
    refuted = set()
    match_inputs = {}
    frozen_match = {}
    patched_match = {}
    frozen_support = {}
    patched_support = {}
    frozen_by_values = {}
    for net in frozen.driver:
        if net in final_nets and boundary(frozen, net, sequential, combinational) is None:
            try:
                values = simulate(frozen, net, sequential, combinational, functions, match_inputs, frozen_match,
                                  rng, match_vectors)
            except KeyError:
                continue                      # behind a cell with no function read, a clock gate
            if match_vectors // 64 <= bin(values).count("1") <= match_vectors - match_vectors // 64:
                key = (values, support(frozen, net, sequential, combinational, frozen_support))
                frozen_by_values.setdefault(key, net)
    reused = {}
    by_values = set()
    cells = set()
    for _, _, net in sinks:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or boundary(patched, current, sequential, combinational) is not None:
                continue
            seen.add(current)
            key = cone_hash(patched, current, sequential, combinational, patched_memo, directions)
            if key in frozen_by_hash:
                reused[current] = frozen_by_hash[key]
                continue
            try:
                values = simulate(patched, current, sequential, combinational, functions, match_inputs,
                                  patched_match, rng, match_vectors)
                key = (values, support(patched, current, sequential, combinational, patched_support))
            except KeyError:
                key = None
            if key in frozen_by_values:
                old = frozen_by_values[key]
                confirmed = simulate(patched, current, sequential, combinational, functions, confirm_inputs,
                                     patched_confirm, rng, confirm_vectors) == \
                    simulate(frozen, old, sequential, combinational, functions, confirm_inputs, frozen_confirm,
                             rng, confirm_vectors)
                if confirmed:
                    reused[current] = old
                    by_values.add(current)
                    continue
                refuted.add(current)
            stack.extend(patched.cells[patched.driver[current][0]][1].values())
    for _, _, net in sinks:
        cone_cells(patched, net, sequential, combinational, cells, reused)
    internal = {}
    for name in sorted(cells):
        for pin, net in patched.cells[name][1].items():
            if directions[patched.cells[name][0]].get(pin) == "output":
                internal[net] = f"{args.prefix}_net_{len(internal)}"
    added = sorted(name for name in registers if name not in frozen.cells)

    lines = ["# Generated by eco/cones.py from %s and %s." % (args.frozen, args.patched)]
    lines.append("set eco_new_registers {%s}" % " ".join("{%s %s}" % (name, patched.cells[name][0]) for name in added))
    lines.append("set eco_removed_registers {%s}" % " ".join("{%s}" % name for name in removed))
    if args.prefix != "eco":
        lines.append("set eco_prefix %s" % args.prefix)
    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(cells)):
        master, pins = patched.cells[name]
        connections = " ".join(
            "%s %s" % (pin, tcl_reference(patched, net, sequential, combinational, internal, reused, final_cells, final_nets)
                       if directions[master].get(pin) == "input" else "{net %s}" % internal[net])
            for pin, net in sorted(pins.items()))
        lines.append("  {%s_cell_%d %s {%s}}" % (args.prefix, index, master, connections))
    lines.append("}")
    lines.append("set eco_sinks {")
    for name, pin, net in sinks:
        lines.append("  {{%s} %s %s}" % (name, pin, tcl_reference(patched, net, sequential, combinational, internal, reused, final_cells, final_nets)))
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(registers)} registers in the changed units, {len(added)} new, {len(removed)} removed; "
          f"{agreeing} register pins whose cone differs in structure alone; "
          f"{len(sinks)} register pins with a changed cone; {len(cells)} cells in the patched cones, "
          f"{len(reused)} nets read from the closed database ({len(by_values)} of them matched by value, "
          f"{len(refuted)} refuted)")


if __name__ == "__main__":
    main()
