#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Cells put in front of the output pad: a flop with no reset that only holds its own value,
# and a mux that passes it to the pad while test_mode is high.
INSERT = """ wire modes_x_one;
 wire modes_x_held;
 wire modes_x_out;
 sg13g2_tiehi modes_x_tie (.L_HI(modes_x_one));
 sg13g2_dfrbpq_1 modes_x_hold (.CLK({clock}),
    .D(modes_x_held),
    .RESET_B(modes_x_one),
    .Q(modes_x_held));
 sg13g2_mux2_1 modes_x_mux (.A0({core}),
    .A1(modes_x_held),
    .S({test_mode}),
    .X(modes_x_out));
"""


def pad_statement(text, port):
    match = re.search(r"\n\s*sg13g2_IOPad\w+\s+\\u_pad_" + re.escape(port) + r"\.u_cell\s*\(", text)
    if not match:
        sys.exit(f"no pad cell u_pad_{port}.u_cell in the netlist")
    return match.start() + 1, text.index(";", match.end()) + 1


def pad_pin(text, span, pin):
    found = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[span[0]:span[1]])
    if not found:
        sys.exit(f"no {pin} connection on {text[span[0]:span[1]].split()[1]}")
    return found


# An escaped name keeps the space that ends it.
def net(found):
    name = found.group(1).strip()
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="output port, as in u_pad_<output>")
    parser.add_argument("netlist")
    parser.add_argument("patched")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    test_mode = net(pad_pin(text, pad_statement(text, "test_mode"), "p2c"))
    clock = net(pad_pin(text, pad_statement(text, "clk_core"), "p2c"))
    span = pad_statement(text, args.output)
    core = pad_pin(text, span, "c2p")
    if "modes_x_" in text:
        sys.exit("the netlist already holds the patch")

    statement = text[span[0]:span[1]]
    start, end = core.start(1), core.end(1)
    patched = statement[:start] + "modes_x_out " + statement[end:]
    cells = INSERT.format(clock=clock, core=net(core), test_mode=test_mode)
    Path(args.patched).write_text(text[:span[0]] + cells + patched + text[span[1]:])
    print(f"{args.output} reads the held flop modes_x_hold in test mode ({test_mode.strip()}), "
          f"{net(core).strip()} otherwise")


if __name__ == "__main__":
    main()
