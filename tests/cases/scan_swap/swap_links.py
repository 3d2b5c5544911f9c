#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402


def statement(text, name):
    """Span of the instance statement of name in a written netlist."""
    pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s*\(")
    match = pattern.search(text)
    if not match:
        raise scan_shift.Failure(f"instance {name} is not in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, span):
    found = re.search(r"\.SCD\(([^()]*)\)", text[span[0]:span[1]])
    if not found:
        raise scan_shift.Failure("no SCD connection to swap")
    return span[0] + found.start(1), span[0] + found.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(scan_shift.LEVELS), required=True)
    parser.add_argument("--rake-netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlists = [Path(args.netlist)]
    if args.level == "yser_fld":
        netlists.append(Path(args.rake_netlist or ROOT / scan_shift.RESULTS.format("rake") / "6_final.v"))
    modules = {}
    for path in netlists:
        modules.update(scan_shift.read_verilog(path))
    design = scan_shift.Design(scan_shift.read_liberty(scan_shift.liberty_files()))
    design.build(modules, args.level)
    values = scan_shift.propagate(design, scan_shift.LEVELS[args.level]["held"])

    # The middle flop of chain 0 and of chain 1 that the patched file itself holds, so outside
    # the rake when the top is patched.
    inside = "u_rake/" if args.level == "yser_fld" else None
    picked = []
    for index in (0, 1):
        chain = scan_shift.trace_chain(design, values, args.level, index)
        flops = [element[0] for element in chain.elements if element[1] == "flop"
                 and not (inside and element[0].startswith(inside))]
        if not flops:
            raise scan_shift.Failure(f"chain {index} has no flop in {args.netlist}")
        picked.append(flops[len(flops) // 2])

    text = Path(args.netlist).read_text()
    spans = [scan_input(text, statement(text, name)) for name in picked]
    nets = [text[start:end].strip() for start, end in spans]
    low, high = sorted(spans)
    text = text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]] + text[low[0]:low[1]] + text[high[1]:]
    Path(args.output).write_text(text)
    print(f"swapped the scan inputs of {picked[0]} ({nets[0]}) and {picked[1]} ({nets[1]})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except scan_shift.Failure as error:
        print(f"FAIL swap_links: {error}")
        sys.exit(1)
