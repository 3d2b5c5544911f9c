#!/usr/bin/env python3
"""Gives the registers of the patched synthesis the instance names that the frozen synthesis
gave the registers with the same output net, and rewrites the netlist in place."""
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\S+)(\s*\(\s*)$")
UNNAMED = re.compile(r"^_\d+_$")
OUTPUT = re.compile(r"^\s*\.(?:Q|Q_N)\((\\\S+ |[^)\s]+)\s*\)")


def registers(lines):
    """Instance name of each flip-flop or latch, by the net on its Q pin."""
    found = {}
    current = None
    for line in lines:
        match = CELL.match(line)
        if match:
            current = match.group(3)
            continue
        match = OUTPUT.match(line)
        if match and current is not None:
            found.setdefault(match.group(1).strip(), current)
        if line.strip() == ");":
            current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL, rewritten")
    args = parser.parse_args()

    frozen_lines = pathlib.Path(args.frozen).read_text().splitlines(keepends=True)
    path = pathlib.Path(args.netlist)
    lines = path.read_text().splitlines(keepends=True)
    frozen = registers(frozen_lines)
    patched = registers(lines)
    if not frozen or not patched:
        sys.exit(f"FAIL no registers read from {args.frozen if not frozen else args.netlist}")

    # Yosys numbers unnamed registers (memories' words, for one) in the order it meets them, so
    # a change in one unit renumbers those of the others, and sign-off's equivalence check,
    # which pairs registers by instance name, then finds them without partners.
    # Only unnamed registers are renamed: a named one keeps its name, by which the changed
    # units' registers are paired with the frozen ones (eco/cones.py).
    renames = {}
    for net, name in patched.items():
        if net in frozen and frozen[net] != name and UNNAMED.match(name):
            renames[name] = frozen[net]
    taken = set()
    for line in lines:
        match = CELL.match(line)
        if match:
            taken.add(match.group(3))
    targets = set(renames.values())
    for name in sorted(taken & targets):
        if name not in renames:
            renames[name] = name + "_patched"
    out = []
    for line in lines:
        match = CELL.match(line)
        if match and match.group(3) in renames:
            line = f"{match.group(1)}{match.group(2)} {renames[match.group(3)]}{match.group(4)}"
        out.append(line)
    path.write_text("".join(out))
    print(f"{len(patched)} registers read, {sum(1 for name in renames if renames[name] in targets)} renamed "
          f"after the frozen synthesis, {len(renames) - sum(1 for name in renames if renames[name] in targets)} "
          f"other cells renamed out of the way")


if __name__ == "__main__":
    main()
