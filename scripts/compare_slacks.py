#!/usr/bin/env python3
"""Compare two port-slack listings of scripts/sdc_alone.tcl, or write an SDC with its input
delays shifted, as the failing input of that comparison."""
import argparse
import re
import sys


def read_listing(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("setup", "hold"):
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            slacks.setdefault((fields[0], fields[1]), []).append(float(fields[2]))
    if not slacks:
        sys.exit(f"FAIL {path}: no port slack")
    return slacks


def compare(args):
    reference = read_listing(args.reference)
    alone = read_listing(args.alone)
    misses = []
    if args.count_only:
        mine = sum(len(values) for values in reference.values())
        theirs = sum(len(values) for values in alone.values())
        if mine != theirs or set(reference) != set(alone):
            print(f"FAIL {args.name}: {theirs} port paths on {len(alone)} port checks, {mine} on {len(reference)} expected")
            return 1
        print(f"PASS {args.name}: {theirs} port paths on {len(alone)} port checks, as expected")
        return 0
    for key in sorted(set(reference) | set(alone)):
        mine = sorted(reference.get(key, []))
        theirs = sorted(alone.get(key, []))
        if len(mine) != len(theirs):
            misses.append(f"{key[0]} {key[1]}: {len(mine)} paths with the project's SDC, {len(theirs)} with the hand-off SDC")
            continue
        worst = max((abs(a - b) for a, b in zip(mine, theirs)), default=0.0)
        if worst > args.tolerance:
            misses.append(f"{key[0]} {key[1]}: slack differs by {worst:.4f} ns")
    for miss in misses[:20]:
        print(f"FAIL {args.name}: {miss}")
    if misses:
        print(f"FAIL {args.name}: {len(misses)} of {len(reference)} port checks differ")
        return 1
    print(f"PASS {args.name}: {len(reference)} port checks equal within {args.tolerance} ns")
    return 0


def shift(args):
    pattern = re.compile(r"^(set_input_delay\s+)(-?[0-9.]+)(\s)")
    count = 0
    lines = []
    with open(args.reference) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                value = float(match.group(2)) + args.shift_input_delay
                line = f"{match.group(1)}{value:.4f}{match.group(3)}{line[match.end():]}"
                count += 1
            lines.append(line)
    if count == 0:
        sys.exit(f"FAIL {args.reference}: no set_input_delay with a leading value")
    with open(args.alone, "w") as stream:
        stream.writelines(lines)
    print(f"{args.alone}: {count} input delays shifted by {args.shift_input_delay} ns")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("alone")
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--name", default="sdc")
    parser.add_argument("--shift-input-delay", type=float)
    parser.add_argument("--rewrite", action="store_true")
    parser.add_argument("--count-only", action="store_true")
    args = parser.parse_args()
    if args.rewrite:
        if args.shift_input_delay is None:
            sys.exit("--rewrite needs --shift-input-delay")
        return shift(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
